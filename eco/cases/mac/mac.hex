00000000100a0080
00000000c4200000
0000000010120080
00000000c4200000
00000000101a0080
0000000084200000
0000000011020080
00000000c4200000
00000000110a0080
00000000c4200000
0000000011120080
00000000c4200000
00000000111a0080
0000000084200000
0000000012020080
00000000c4200000
00000000120a0080
00000000c4200000
0000000012120080
0000000084200000
00000000121a0080
0000000084200000
0000000013020080
0000000084200000
00000000130a0080
00000000c4200000
0000000013120080
00000000c4200000
00000000131a0080
0000000084200000
0000000014020080
0000000084200000
00000000140a0080
0000000084200000
0000000014120080
00000000c4200000
00000000141a0080
0000000084200000
0000000015020080
0000000084200000
00000258302580c8
00000258c0320000
0000025a3100012c
0000025a904b0000
000002bc2101412c
000002bc944b0000
000002bc33007190
000002bca0640000
000002be2118412c
000002be984b0000
000002c0211e80c8
000002c0c0320000
000002c2220ec12c
000002c2a44b0000
000002c4232080c8
000002c480320000
000002c6232120c8
000002c6c0320000
000002c82321c0c8
000002c880320000
000002ca240020c8
000002cad4320000
000002d080320000
000002d2331d007f
000002d280320000
000002d4331d00c8
000002d4b0320000
000002d6331d00c8
000002d680190000
000002d8331d00c8
000002d88c320000
000002da331d00c8
000002da80320001
000002dc731d00c8
000002dc80320000
000002de33384190
000002de331d0190
000002ded0640000
000002e83419212c
000002e8ac000000
0000044c000280c8
0000044c80320000
0000044e010bc12c
0000044ed04b0000
000010280112c0c8
00001028c0320000
000010320206412c
00001032d44b0000
0000103c021dc190
0000103c98640000
00002ee806000080
00002ee880200000
00002ee816000080
00002ee8d0200000
00002ee826000080
00002ee8a0200000
00002ee835208080
00002ee880200000
00002ee835212080
00002ee8c0200000
00002ee836002080
00002ee894200000
00002ee807000080
00002ee880200000
00002ee817000080
00002ee8d0200000
00002ee827000080
00002ee8e0200000
00002ee836208080
00002ee880200000
00002ee836212080
00002ee880200000
00002ee837002080
00002ee894200000
00002ee808000080
00002ee880200000
00002ee818000080
00002ee890200000
00002ee828000080
00002ee8a0200000
00002ee837208080
00002ee8c0200000
00002ee837212080
00002ee8c0200000
00002ee838002080
00002ee894200000
00002ee809000080
00002ee880200000
00002ee819000080
00002ee890200000
00002ee829000080
00002ee8a0200000
00002ee838208080
00002ee880200000
00002ee838212080
00002ee880200000
00002ee839002080
00002ee8d4200000
00002ee80900a080
00002ee880200000
00002ee809014080
00002ee8c0200000
00002ee81900a080
00002ee880200000
00002ee819014080
00002ee880200000
00002ee82900a080
00002ee8c0200000
00002ee829014080
00002ee8c0200000
