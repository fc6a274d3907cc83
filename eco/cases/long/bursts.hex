00000600000012
02010600000012
03020600000012
01030fbf000012
