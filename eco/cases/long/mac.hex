0000000000064640
00000000a8000000
0000000020074640
00000000a8000000
000000003007c640
00000000a8000000
0000000110064fff
00000001a7ffc000
