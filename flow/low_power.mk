# Low-power revision (release 4.0): layout of its own
