01000016000010
01010016000010
01020016000010
01030016000010
01040016000010
01050016000010
01060016000010
01070016000010
01080016000010
01090016000010
010a0016000010
010b0016000010
010c0016000010
010d0016000010
010e0016000010
010f0016000010
01100016000010
01110016000010
01120016000010
01130016000010
0314009e000011
0215009e000011
03160150000012
0217009e000011
021800ec000012
0219005b000011
031a00e0000011
031b00ec000012
001c009e000011
001d009e000011
001e00e0000011
001f0016000010
0120002b000011
02210040000012
0322002b000011
00230016000010
0124002b000011
02250040000012
0326002b000011
00270016000010
0128002b000011
02290040000012
032a002b000011
002b0016000010
012c002b000011
022d0040000012
032e002b000011
