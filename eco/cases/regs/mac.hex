000000000008012c
00000000844b0000
000000001009812c
00000000944b0000
00000000200b012c
00000000a44b0000
00000000300c812c
00000000c44b0000
00000200001ac1a4
00000200c4690000
00000261101c41a4
0000026194690000
000002c2201dc1a4
000002c2a4690000
00000323301f41a4
00000323c4690000
000008900115012c
00000890c44b0000
000008f11116812c
000008f1d44b0000
000009522118012c
00000952a44b0000
000009b33119812c
000009b3c44b0000
