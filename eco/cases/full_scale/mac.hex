000000000006412c
0000000080000000
000000001006c12c
00000000c0000000
000000002007412c
00000000c0000000
000000003007c12c
00000000c0000000
00000258001c212c
0000025880000000
00000279101ca12c
00000279c0000000
0000029a201d212c
0000029ac0000000
000002bb301da12c
000002bb80000000
000007d00112012c
000007d0d4000000
000007f11112812c
000007f1d4000000
000008122113012c
0000081294000000
000008333113812c
0000083394000000
00000d480207e12c
00000d4880000000
00000d691208612c
00000d69d4000000
00000d8a2208e12c
00000d8a80000000
00000dab3209612c
00000dabd4000000
