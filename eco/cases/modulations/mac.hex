0000000000080258
0000000080960000
0000000010088258
00000000c4960000
0000000020090258
0000000088960000
0000000030098258
00000000d0960000
000007d001120258
000007d0d4960000
0000081111130258
0000081198960000
0000085221140258
00000852a0960000
0000089331150258
00000893e4960000
00001250021c0258
00001250e8960000
000012b1121d8258
000012b1a0000000
00001312221f0258
00001312c44b0000
0000137333008258
0000137398aa0000
