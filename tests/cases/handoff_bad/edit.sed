/^  nom_temperature : /s/100\.0/25.0/
