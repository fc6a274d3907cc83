0000000000080168
00000000985a0000
0000000010094168
00000000d85a0000
00000000200a8168
00000000d85a0000
00000000300bc168
00000000d85a0000
000002f0001e81b8
000002f0986e0000
00000341101fc1b8
00000341986e0000
00000392210101b8
00000392986e0000
000003e3310241b8
000003e3986e0000
000009d0011a0168
000009d0d85a0000
00000a21111b4168
00000a21d85a0000
00000a72211c8168
00000a72d85a0000
00000ac3311dc168
00000ac3d85a0000
0000120800008190
00001208e4640000
000012090019812c
00001209c84b0000
0000123a1000c190
0000123ae4640000
0000123b1019c12c
0000123bc84b0000
0000124420010190
00001244a4640000
00001245201a012c
00001245884b0000
0000124e30014190
0000124ea4640000
0000124f301a412c
0000124fc84b0000
