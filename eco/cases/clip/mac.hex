00000000000802bc
00000000c4af0000
00000000100802bc
00000000d4af0000
00000000200802bc
00000000e4af0000
00000000300802bc
00000000c4af0000
00000898011522bc
00000898d0af0000
00000899111522bc
00000899d4af0000
0000089a211522bc
0000089a98af0000
0000089b311522bc
0000089bd0af0000
