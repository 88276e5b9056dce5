541b9b85fe7192a6a0e3bf235266cdbc410adcf8678892d0efef94842a72eda4  6_final.odb
8bb03a2685bc5942490421f240f7a263a472331bd93208773610c4d3b2770d5a  6_final.def
