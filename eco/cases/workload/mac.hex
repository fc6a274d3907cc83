0000000000080200
00000000a8800000
0000000010080190
00000000a8640000
0000000020080280
00000000e8a00000
00000000300801c8
00000000e8720000
0000039111010258
00000391a8960000
0000047331048228
00000473e88a0000
00000550010801c0
00000550e8700000
0000075221100168
00000752e85a0000
00000c5002040180
00000c50e8600000
00000cf112068208
00000cf1e8820000
00000cf2220681e0
00000cf2e8780000
00000d13320701c8
00000d13a8720000
00001250021c0240
00001250e8900000
0000143333038228
00001433a88a0000
0000147223048280
00001472a8a00000
0000151113070190
00001511a8640000
00001b5004000200
00001b50e8800000
00001b5114000258
00001b51e8960000
00001cd3340601c8
00001cd3e8720000
00001e72240c8168
00001e72e85a0000
00002350050001c0
00002350a8700000
000023f335028228
000023f3a88a0000
00002412250301e0
00002412a8780000
000024b115058208
000024b1e8820000
00002a50051c0180
00002a50e8600000
00002b9226010280
00002b92e8a00000
00002c93360501c8
00002c93e8720000
00002cd116060190
00002cd1a8640000
0000305006140240
00003050a8900000
00003311161f0258
00003311e8960000
000033b337018228
000033b3e88a0000
0000359227090168
00003592e85a0000
0000395007180200
00003950e8800000
