0000000000080190
00000000e4640000
0000000010090190
00000000d4640000
00000000200a0190
00000000a4640000
00000000300b0190
0000000094640000
000003900101015e
00000390e4578000
000003d11102015e
000003d194578000
000004122103015e
00000412e4578000
000004533104015e
0000045394578000
000009080116e190
00000908e4640000
000009491117e190
00000949d4640000
0000098a2118e190
0000098ae4640000
000009cb3119e190
000009cbd4640000
