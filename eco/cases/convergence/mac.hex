0000000000080280
00000000e8a00000
0000000010080280
00000000e8a00000
0000000020080280
00000000a8a00000
0000000030080280
00000000a8a00000
000007d001120280
000007d0a8a00000
000007d111120280
000007d1a8a00000
000007d221120280
000007d2a8a00000
000007d331120280
000007d3a8a00000
000012c0021dc258
000012c098960000
000012e1121e4258
000012e198960000
00001302221ec258
00001302d8960000
00001323321f4258
00001323d8960000
00001db004098280
00001db0e8a00000
00001dd1140a0280
00001dd1e8a00000
00001df2240a8280
00001df2a8a00000
00001e13340b0280
00001e13e8a00000
