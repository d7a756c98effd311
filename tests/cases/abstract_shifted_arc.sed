# Load axis of the late clock to vd_valid delay tables moved up sixteenfold
/pin("vd_valid")/,/fall_transition/s/index_1("1\.44000,  2\.88000,  5\.76000,  11\.52000,  23\.04000,  46\.08000,  92\.16000")/index_1("23.04000,  46.08000,  92.16000,  184.32000,  368.64000,  737.28000,  1474.56000")/
