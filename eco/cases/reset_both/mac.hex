000000000008017c
00000000e45f0000
000000001009417c
00000000e45f0000
00000000200a817c
00000000e45f0000
00000000300bc17c
00000000a45f0000
00000340001fc1a4
00000340a4690000
00000391110101a4
00000391a4690000
000003e2210241a4
000003e2a4690000
00000433310381a4
00000433e4690000
000009d0011a017c
000009d0e45f0000
00000a21111b417c
00000a21e45f0000
00000a72211c817c
00000a72e45f0000
00000ac3311dc17c
00000ac3e45f0000
00001134000041f4
00001134987d0000
000011361000a1f4
00001136987d0000
00001138200101f4
00001138d87d0000
0000113a300161f4
0000113ad87d0000
00001152001f80c8
00001152e0320000
00001154101fe0c8
00001154a0320000
00001156210040c8
00001156a0320000
000011583100a0c8
00001158e0320000
