240000ff0000000000
250000000000000100
260000000001000000
270000000000010000
040000000000000100
050000010000000000
06ff00000000010000
07ff0001ffffff0100
040000000000000000
050000000000ff0000
06000000ff00000001
070000010000000000
0400000000ff0000ff
050000000001000000
060000000101010000
070000000000000100
040000000001000000
0500000000000000ff
060000000000000000
07ff00ff0000000000
0401000000000000ff
0500ff0000000000ff
0600000100ff0000ff
07000000ff00000000
040000000100ff0000
05000000000001ff00
06000000ff01000000
070100ff00ff010100
04ff00ff00ff000000
050100000001000000
060000000000000000
070000000000000000
04ffffff0000000001
050000000100000000
0601ffff00ff000000
07ff01010000000000
040000000000000000
050000000000010000
060000ff00ff000000
0700ff0000000000ff
040000000000000000
050000000000000001
06ff0100ff00ff0100
07ff00000100000000
04ff00000000000000
05ff00ff0001000000
060101000001000100
070000000000010000
040000000000000000
05ff0000000000ff00
060000000000000000
070000000001000000
040000000000010000
050000ffff00000000
060000010000000000
07000000ff00000100
0400ff010100000000
050000000000010000
060000ff0000ff0000
070000000000000000
040000010000000100
050000000001000000
060000010000000000
070000ff0000000000
0400000000ff010000
050000ff0000000000
06000000ff00000000
07000000000000ff00
040000000000000000
05000000010000ff00
060000000101000001
07010100ff01000000
0400000100ff000000
050000010000000000
06000001010000ff00
0700000000ffff0001
04ff00000000ff0100
050001010000000000
060000000001000001
0701ff010000000000
0400ff00ff00000001
05000001ff00000101
060000000000000000
070001000000000000
040000010000000000
0500ffffff0000ff00
0600ff000000000000
0700000000000000ff
040000000000000000
050000000000000000
060101000100000000
070000000000000000
04000001000000ff00
05000100ff00000000
0600000100ffff0000
070000000000000000
040000000001000000
050100000000000000
060000ff00000000ff
0700ff0100ff000000
040000ff0000000000
05ff00000100000000
06ff00010100000000
07ff00ff0100000000
040000000000000000
0500ff000100010100
0600010001000000ff
0700ffff0000ff0100
040000000100000000
050000000001ff00ff
060000000000000000
070000000000ffff00
04010000000000ff00
050000010000000000
060000000000ff0000
070000000000000000
0401ff000100000000
05000000000000ff00
0600000100ff0000ff
070000ff0000000000
040000000000ff0000
05000000ff00ff0001
060001000000000001
070100000000000000
040000ff0000000000
050000000000000000
060000000000000100
07ff000000ffffff01
0400ff000000000000
050000000100000000
060000000000000000
0700000000ff000000
040000010101000000
05ff01000000000000
060100000000010000
07000000000100ffff
0400ff000000ffff00
050000000001000000
06000000ff00000000
07000000ff00000000
040000ff0001000000
050000000000010000
060000000000000000
070000000000000100
04010000000100ff00
0500ff000000000000
060000ff0000000000
070000ffff00ff0000
04ff00000000000000
050000ff01ff000100
0600ff000000000100
07ff0100000000ff00
04ff00ffff00000000
05ff00010000010001
0600000100ff000100
07ff0000ff00000000
04000000ff000000ff
050100000000000000
060001ff0000000000
07000000ff00000000
040000000000ff0000
050000000000000100
060000000100000100
070000000000ff0000
04ff000000000000ff
0500ff00000001ff00
060100ff00ff000000
0700000000ff00ff00
0400ff000100000000
0500000000ff000000
060000000000ff0000
070000000000000000
040000000000000000
050000000000000000
060000000000010000
0700000000ff000000
040000000000000000
050000000000000000
060001000000000000
070001000000000000
040000000000000001
0501ff00000100ff00
06000000000000ff00
070000000000000000
040000000000000000
050000ff0001010000
060000010001010000
0700000000000000ff
040001000100000100
050000000000000000
060100000001000000
070100000001010000
040000000000000000
050100000000000000
06010101ffff0001ff
0700000000000000ff
040100000000000000
0500ff0000010000ff
060100000000000000
07ff01010100000100
04ff00000100000000
050000ff0001000000
060000000100000000
070000ff0000010100
040000ff0000000000
050000010000010000
0600000000010000ff
070000000000010000
040000ffffff000000
0500000100000000ff
06ff00000000000000
0700ff000000ff0000
0400ff000000000000
050001010000000000
060000000000000000
070001000000000000
040100ff00ff000000
05000000ff00ff0000
06ffff000000ff0000
070000000000010000
040000000000000000
0500ff000000000000
06000000010000ffff
070000ff0000000000
04ff00000000000000
05010000ff00000001
060100000001010000
0700ff00ffff000000
040001000100000000
05010000000000ff00
060000000000000000
070000000000000000
040000ff0001010000
05000100ff00000001
060000000001000000
070000000000000100
040000000000000000
050000000000000000
06ff00000000000000
070000000000000001
040100000000010000
050000000000000000
0600ff000000000000
070000000000000000
040000000000000000
0500000000ff0000ff
0600000100ff0000ff
070000000001000000
040000000000ff0101
050000000001000000
06000000ffff00ff00
0700ff000000000100
0400000100ff010000
05ff000000010000ff
060000ff00ff00ff00
070000000000000000
040100ff0000000000
0500ffff0000000000
06000000ff00000000
070000010000000000
040000ff0000000000
05000100000000ff00
06ff00000000010000
07ff000000000000ff
04ff01010001000001
050100000000010000
0600ff00000000ff01
070000000001000000
040000000000000000
0500ff000000010000
060000010000000000
070000000100010000
04000000000001ff00
050000ffff00ffff01
060001010000000000
070000000000010000
04ffff010001000000
050100ff00ff000000
060000000000000000
070000000000010101
0400000001ff00ff00
05ffff00000000ffff
060000000000000000
070000000000010000
0401ffffff00000100
050101000100000100
060000000000000000
070000000000000000
04ff01000001000000
050101000001000000
060001000000000000
070100000000000100
04ff00ff0001000000
050000000000000000
060100ff0100ff0000
0701000000000000ff
0400000000ff0000ff
05000000ff0000ff00
0601ff000000000000
070000000000ff0001
040000000000000000
0500ff00ff00000000
060000000100000000
07000100ffff000001
04000000ff01ff0000
050000ffff00000000
0600010000ff000000
070000ff0100000000
040000000000000000
05010000000000ff00
06000001010000ff00
0701000001000000ff
040100000000000001
0500ff010000000000
060000000000000000
0700000000000001ff
04ff01ff000000ff00
050000000000000000
060000000100000000
070000000000000000
0400ff000000000100
0500ff000001000100
06e90de90d100d110d
070000000000000000
0400000000000000ff
050000000000ff0000
06e90ce80d100d100e
07ff00000100000100
0400ff010000000001
0500000000000000ff
06eefbe80c010f100e
0701ff000100000000
040100000000010001
050000000000000000
0606eff4e9f102f311
070000000100010000
040000000000000000
05000100000000ff00
06000018f4f0f1eff3
0700ff01ff00010000
040000000000000001
050000010000000000
06eefae80c00f0efef
0700000000ff000000
040000000000000000
05ff010000000000ff
06eef9f5e900ee11ef
070000000000000000
040000000000000000
05ffff010000010000
060100e80aeef1efef
070100010000ffff00
040000000000000000
050000000001000000
06120718f5fef1eef3
0700000000ff000000
0400ff000000000000
050000000000000100
060a190b18fe000def
0700000000000000ff
040100ff0000000000
050000000000010000
0610070a19ef02f011
070000000000000000
040000000000010000
05ff00ff0000000000
0608ef18f701f2eff4
07000100ff00000100
040000000001000000
0500000000ff000100
06eff8f6e810ed11ef
070000000000000000
0400ff000000000000
0500ff01000100ff00
06e809e80affee0eec
0700000000000000ff
040001000000000001
05000000ff00ff0000
06eff8e709fef0eeef
0701000000ff000000
040000000000000000
050000000000000000
06f7e7f7e712fe10ef
070000000000000000
040001000000000000
050000000000000001
06f8e7f8e7040f140e
070100000000010000
040000ff0001000000
050100000000000000
06f8e7f8e70100f411
07ff0000000000ff00
040100ffff00000000
0500000000000001ff
0609eff8e7fff110ef
07010001000000ff00
0400000000ff000000
050000000000000000
06100a1af8fdf1eef3
070000000000010000
04000000000000ffff
050000ff0100000001
06071907190cef0cee
0700ff000100000000
040000ff0000010000
0500000000000000ff
060000071901010cef
070101ff0000000000
040000000000000100
05ff0000000000ff00
06f0f7f9e701fff513
070000000000000100
04ff000000000000ff
0500000001000000ff
06e706e60710fb0eeb
0700ff01000000ffff
04000001000000ff00
050000000000000000
060001e7060ffe120c
0700000000ff000000
04000000000000ff00
050001000100000000
0601001afb0fee0def
070000000000010100
0400ff000000ff0001
05ffff000000000000
06f1f5e605ffef0fed
07000001ffff000000
04010000000000ff00
0500000101ff000000
060000fbe601fff0f2
070100010000000000
040000000001000000
0500000000ff010100
06041a05190f0d100c
0700ff000000000000
040000000000000000
05ff00000000010000
0604190519000f100e
070000000000000000
040000010000000001
050000010001000000
0601000419f313f012
070100000001000100
040001000000000000
0501ff00000000ffff
06ff00fce6f102f513
07000000ff00ff0000
040000000000000000
05000001000100ff00
06ff000419fdf1ebf2
070000000000010000
040000000000ffff00
050000000000000000
060cf1fde611fe0fef
07000000000000ff00
040001000002ff0101
0500010000000000ff
0619fd1afdff03120e
07000000ff00010000
040001ff0000000000
0501ff000000000000
06ff001afdfef0edf5
070001000000000000
040001000000000001
050100000000ff0000
06f50ee502fdee0eec
07000001000000ff00
040001000000000000
05ff000001000000ff
060001031af004eaf2
070000000000000000
040000000000000000
05000000ff000000ff
06fee5fee50201f513
070101000000000000
04ff00ff0000000000
050000000000000000
06f3f4ffe601ff0fed
070100000000000100
0400ff00000000ff00
05000000000000ff00
06f2f3e601040ff511
0700ff000000000000
0400ff000000000000
0500000000000000ff
0600e700e512fe140d
07ff00000001010000
04ff000000ff000001
050000000000000000
060df3ffe60ded0eee
070000000000000100
040000000000000000
050000010000010000
0600001b0000000cef
070000000000010000
040000010000000100
050000ff0000000000
060001e600030ff510
07000000000000ff00
040000000000ff0001
0500000000ff010000
060ef41b00140e120f
070000ffffff000000
04000100000000ff00
050000ff01ff010000
060ef301e510fd160d
0700000000ff000100
040000000100000000
050000000000010100
060ef31a0101020bee
070000000001000001
0400ff000100000100
050000000000000000
060ef301e5f104f615
070100000001000001
04000000ff0000ff00
050000000000000000
061a021a02ff01ecf6
070000ff0001000000
040000000000000000
0500ffff00ff000000
060c0e1a020ffc120f
070000000001000000
04ff00000100000000
050001000000000000
060c0efe1afbf00bec
0701ff000100000000
040100000000010000
0500ff000000000000
060ff31903f106ebf7
070100000000000000
040000010100000000
050000000000000000
06000003e7050ff715
0700000000000001ff
040000000000010000
050000000000000000
060000fd1a0310120a
0700ff000000ff0000
04000000ff00000000
05ff01010000000000
0604e604e60610f714
07010000000100ff00
040000000000000000
0500000001000000ff
06ff0003e6040f160c
070000000000000000
040000000000000101
0500ff000000000000
06f10bfb1a00fff312
070000000000000000
040000000000000000
050001000000010000
06f5f1e6fc01000ceb
07000000ff000000ff
04ffff000100000000
05010001ffff000000
06f5f004e60200f715
070000000000000101
040000ffff00000000
050000010000ffff00
06f5f1e7fb0cec0ceb
070000000000000000
040001000000000000
05000000000000ff00
0610f605e60bee0cee
07ff000000000000ff
04000100000000ff00
05000000ff00000000
060a1019060aec0aee
0700000000ff0000ff
040000000000000000
05000001010000ff00
06fa19fb19f9f40aeb
070000010001000000
040000000000ff0001
050000000000000100
06f10afa19ffffe8ff
0700ff000001000000
040000000000000000
050100000000000000
06e6f9e7fa12011800
070000ff0000000000
040000000000000000
050000000100ff0000
06ff00e6faf9020a03
070000000001ff0000
040000000000000000
05000000010000ff00
0611f71a07eff9e701
07ff00000001000000
040000000000010000
05000000ff00000000
0607e807e7fef4f4ef
070100000000000000
040000000001000000
05ff00ff010000ff00
06000008e60bf406f9
0700000000ffff0100
04ff01000000010000
05000000ff00000100
06f008f819fbf111f1
070001000000000000
040000000000010000
050000000000000000
06f8f0e7f8f8fbe7f1
070000000100000000
040000000001010000
05ff00000000000000
06ff0009e709040a06
070001000000000100
040000010000000000
050000000000010000
060811f819fb100802
070000ff0000000000
0400000000ff000000
050000000000000000
06081018090107f01d
070000000000ff00ff
040000000000000000
0500000100000100ff
06f718f71906fc11f0
070000000000ffffff
0400000000ff000000
050100000101000000
060000f618fb09fa08
07ff000000ff000101
0400ff0000010001ff
050000000000ff0000
060ae80ae8fb04fd0b
070000000000000001
040000000000000000
050000000000010000
06f9ef0be709fef9fd
07000000ff00ff0000
040000000000ff0100
050000000001010000
06e8f5e8f60ff918fe
070000000000000001
04000000ff0000ff00
050000ff00ff000000
06e8f5e8f5f8fa05f6
070000000000000000
040001000000000000
05ffff0000ff0000ff
06ee07e8f5f0fcebff
0700ff000000000100
040000000000ff00ff
050101000000ff00ff
060000f518effff5fa
07000000000000ff00
040001000000000000
05ff00010000ff0000
0600000be8fef9ea02
0700ff0000ff000000
040100000100000000
050000000000000100
06ee05f41714f711f0
0700ff000001000001
04000000ff0000ffff
050000010000000000
060000e9f40cfa18fd
0700ff00ff000000ff
040000000000000000
050000ff0000000100
0601ff170d020802f8
070000000101010000
0400010000000000ff
05000000ff00000000
060000e9f4040c0316
07ff01000000000000
0400000000ff00ff00
050000000000ff0000
06170d170df8050705
070000000000000001
040000010000000000
05000000ff01010000
06170e170df40ee802
0700000001ff000000
04000000000000ff00
05ff0000ff00000000
0612fb180efb0c0018
070000ff000000ff00
040000000000010000
050000ff0000000100
0600000deaf4f5f9fd
070000010000000000
040000000000000000
050000000000000000
06ee04f216f1eef1ed
070000ff0000000000
040000010000ffff00
05000000ff00010000
06ed04eaf2f1fdf3ee
0700010000ff000000
040001000000000000
050000000000000100
06ee04f216050cee0d
07000001ff00ff0000
040000000001000001
050000000000010000
06fdeeeaf1070d1d0b
07000000ff00000000
040000000000000000
050000000000000000
06fdee0febf506f011
070000000000000000
040000010000000000
050000000000000001
0601ffeaf003f6f9fb
0700ffffff0100ff01
040000000000000000
0500000000ff000000
060313150f10f10ef2
0700000000010000ff
040000000000000101
050001000000000000
06f015f11500ee10ef
070000000100000000
04000000ffff000000
050000ff0000ff0100
06ee02f015f305f0ee
0700010000000000ff
040000000000000000
050000000000000000
06ff00ebf0f903f71c
070000000000ffff00
04000000ff000000ff
05000000000000ff01
061410141001f8fcea
0700000000ff000000
04000001ff00000000
050000000000000000
06011214110f000805
0700ffff0000010000
04ffff00000000ff00
050000000101000000
06ee02ef1406fd16fc
07000000ff01010000
040000ff0000000000
0500000000000000ff
060000edee06fcf9fc
070000000000000100
0400000000000000ff
050000000100000000
0600ff141111f113ff
070000000000000000
040000000000000000
05ff00000001010000
06ffeeecef01f00de3
07000000000100ff00
0400000000000000ff
05ff00000100000000
0601ff11eceef9f7ff
0700000000000000ff
040000000100000000
050100000000010100
06ee13ee14f901e4f4
070000000001000000
04ff0000ff00000001
050000000000000000
060000ee1303170e0e
07000000ff0100ff00
040000000000000000
0500000000ff000100
0600ee12edf607f71f
070001ff0000000000
040000000000000000
05000000ff00000000
060000ededfa02f3ef
070000000000000000
040000000000000000
05ff00010001000000
061213121201080117
0700000000ff000000
040000010001000000
050000ff0100000000
0612141213070401f8
07000100ff0000ff00
040000000000000000
05ff000000ff000001
06ff121113060c0f10
070100000000ff0001
040100ffff00000000
050100ff0000000000
06ff00ed110206fc08
070000000000000000
040100000000ff0000
050000000000000100
06120114ef09f40a05
070001010000ff0001
04000000ff00000000
050000000000ff00ff
061114111307f407e3
070000000000000001
040000000000010000
050100000000000000
0611141014fe110703
070000000000000000
040100000100ff00ff
0500000001ff0000ff
0611141015fb1af51d
070000000000000000
04000100000001ff00
050001000000000000
0610151014ff110317
070000000000000000
040000ff0000000000
0500ff00000000ff00
0613031014fcfbfc0a
0701ff000001000000
0400000101ff0000ff
0500000000ff000000
0602ed15f0fbf5fded
070100010000010000
040001000000000000
0500000000ff000000
06ff00efebfd09f9fd
070000000000000000
040000010000000000
0500000000000000ff
0612030f150f120216
070000000000000100
040000000000000000
050000000100000000
06ff0017f11b021f0b
0700000000ff000001
040000000101000000
0500ffff0000000001
06fd12ea0f01f517f9
070000000000ff01ff
04010000010000ff00
050000000000000000
06fc120f16f903eef2
0700ff000000000000
040000000100000000
050000000000000001
060000ea0efe1a0514
070000000000000000
04ff00000000ff0100
050000000000000100
0605ee16f3f508f820
07000100ff000000ff
040000010000000000
05000000ff00000000
06eefbf2eaeaf3f1f1
0700010000ff000000
040100000000000000
05ff00000000000000
06eefbea0ef3f7e2f5
07000000ff01000000
0400ff00ff00000001
050000010000ff0000
06f3eaf3ea0c0204f7
07000000ff00000000
040000000000000000
05ff00010001000000
06f3e9f3ea0505140e
0701ff000000000000
040000000001000000
050000000000000000
06eefbf3e9fa0cf9fe
070000000000000100
040100000000000000
050000000001000001
06fb12e90ef50cf91a
0700000100ffff0100
040000000001000000
050000ff0000000000
0600000c170407f4ff
07ff01000000ff0000
040000000000000000
050000000000000000
060000f4e90a01140f
070000ff0100000001
04ff000000000000ff
050000000000000000
0611050b18fcf200f6
07ff00000101000000
0400ff000000000000
05000100ff00ff00ff
0618f417f4fcecfaed
0700000000ff000000
040000000000000001
0501000000ff000000
0607ee18f50101fbec
070000000101000000
04ff00000001000000
050000ff0000000000
06f4e8f5e90e120815
070000000100000100
0400000000ff00ff00
050001000000000001
0607eff6e8fa05130e
070000010000000000
040000000000000000
0500000000ff000000
0619f518f5f104e2fc
0700ffff0001000100
04000001ff00ff0000
05000000000000ff00
06120819f606fcfe0c
07000000ff00ff0000
040001000000010000
050000010000000000
0611080918f6f60cee
0700ff000000000101
040000000001000000
05ff00000000010000
0619f618f6ea08e2fd
0701ff000000000000
040100ff00ff000000
05ff00000000010001
0608ef19f7ec08f214
070100000000000000
04010000000000ff00
0500000000000000ff
0607f0f7e8f102e5fa
070100000000000000
040000010000000001
0500000000ff000000
06000019f707fcfe0c
070001ff0000000000
040000010000000000
050000000001000000
06f810e80908e70eeb
07000000ff00000001
0401ff000000000100
050000000000000001
06f8110819fdf003e2
070000000000000100
040000000000010000
05ff01ff0000000000
06e607e707f100f6fd
07ff000001ff010000
040000000000000001
050000000000ff00ff
060000e808e601ea05
0700000000000000ff
0400ff00000000ff01
050001000000000000
06110919f9e2fce1fe
070000000000000000
040000000000ff0000
050000010000000000
06081a0719e807e0fa
070001000000000000
04ff00000000010000
05ff01000000010000
0600000719f819f113
07ff00000000000000
04ff00000000010000
050101ff0000000000
06f1f7f9e6f917ff1f
070000000100010000
0400ff000000000000
050000000000010000
060100e707f5fef40f
07000000000000ff00
0400000100ff000000
050001000001ff0100
0600001afa06fbf9ed
070100000000010000
0400ff000000000000
050000000100ff0000
06ffffe6050ffd140b
070000000000000000
0400000000ff000000
05ff00010000000000
060f0b1afb11f40cef
070000000000000000
04000000010000ff00
050000000100010000
060f0a051904fd14f9
0700ff000000000000
0400000000ff000001
050000000001ff0100
06ff001afcf609f501
070000000000000000
040000000001000000
05ff00000000000000
06f50fe705ef02f511
07ff00000000000000
0401000000ff000000
0500000001ff000000
060100041af7f5ebf3
070000000000000000
040000010000000000
050001000000000000
06f1f5fce6010904f6
070000000000000001
0400ff010000000000
050000000000000000
06f40fe7030613fe1c
070000000000000001
040000ffffff010000
050000000000000000
06f50e031b0ffc100b
070000010000000000
040000000000000000
0500ff00000000ff00
06f40fe503f6f30ceb
07010000000001ffff
04000000000100ff01
050000000000000001
06021a021aeff9e0fc
070000010000000100
040000ff000000ff01
050000000000000000
06f40e021b07f1fff6
07ff00000000010000
04000000ff00000000
050000ff0000000000
06f40de60205fa0deb
070000000000000001
040000000100000000
050000000000000000
0600000119f005fd09
070000000000000000
040000000000000100
050000000000000000
060df3ffe6e2fee4ff
0700ff000000000000
04000000000000ff00
050000000000000000
060e0c1afff409e1ff
070001000000000000
04ff00000000000000
050000000000010000
06011b011a070a0615
070000000001000000
0400000000ff01ff00
050100000000000001
060000011a00000700
070000010000010000
040000000001000001
050000000000000000
06000000e60505f801
070000000000000000
04ff00000000000000
05000000ff00000001
06ff1a001afd09110a
070100000000000000
040000000000000000
050000010000000000
06ff1a001bf309e908
0700ff000000ff0000
0400000001ff00ff00
05ff000001ff000000
06ff1aff1afefffd09
070100000000000000
040000010000000000
050000ff000100ff00
060000fe1b0a02fef5
070001000000000000
040000000000000000
05000000000000ff00
06f4f202e607fb160d
07000000ff00ff0000
0400ff0000000000ff
050000ff00000001ff
06e7ffe6fffb03f8ea
070000000000000000
0400000000ff000000
050100010000000000
06f10ce6feef0d001c
070000000000010000
0400ff000000000000
050001ff000000ff00
060000fe1bf106dffe
070000000000010001
040000010000000000
05ff01ffff00000001
06000003e6f6ff020c
070000000100000000
040100000001000000
0500000001000000ff
06fc1afc1aeaf4eaf5
070000000100ff00ff
040000000001000000
050000000000000000
060c0ffd1af401eaf5
070000000000000100
0401000000000000ff
05000000ff00000100
060b0f19040900ff0d
07ff000000ff010000
040000010000000000
050100000000000000
0600fffd1afff713f5
070000000000000000
040000010000000000
0500000000ff000000
060ff504e7fcfceef7
0700000000ff000001
0400000000ff000000
0500000000000000ff
060b0f190513000901
070000ff0000000001
04ff000000ff00ff00
050100000000000000
060000fb1a19051dff
070001000001000000
0400010000000001ff
050000000100010000
060ff604e6150c160b
070100000000000000
040000000000010000
050000000000ff0000
06190519051806130b
070000ff000000ff00
040000000000000000
050100000000ff0100
060b11190513f61e02
070100000000000000
04000100000000ffff
050000000000000000
060a10fa19feec08ea
070000000000000000
0400000000000000ff
05000000000001ff00
06ff00190601edf4ee
07000000ff00000000
0401000000ff0000ff
05000000000000ff00
06e7f9e7f907030bea
070000ff00ff010000
040000000100000000
050000000000000000
06f3fde7f9000e021c
070001000000000000
040000ff01000000ff
0501ff000001010000
06000000ff00000000
0700ff000001000001
040000000000000000
050000000000000000
0600000000ff00ff00
070000000000010000
04ff000000000000ff
0500ff0000000000ff
06010001ff00000000
0700000000000001ff
0400000000ff000000
05ff010000ffff0000
06000000ff00000000
070000000000000000
04000000000100ff00
050000000000000000
060100000000000100
0700000100ff000000
040000000000000000
050000000000000000
060000000000000000
070100000000000100
0400000000000000ff
0500000100ff000101
0600000000ff010000
0700000000000000ff
0401ff000100000000
0500000000000000ff
0600ffff000000ff00
0700000000ff000001
0400ff000000000001
050000000000000000
060001000000010100
070000ff0000000000
04000000000000ff00
0500ff0000000000ff
060100000000ffffff
070001000000000000
040000000000000001
050001000000000100
060000010100ff0000
070000000000000000
0400000000ff000000
050000000000000000
0600000001010100ff
070001000000ff0000
0400010000ff000000
0500010000ffff0000
060000000000010001
07010000000000ff00
04000000ff00000001
0500ff00ff00000001
0600ff00ff00010000
070000000000ff0000
040100000000010000
050000ff0000000000
0600000000ff000000
070000000000000000
0400000000ff000000
050000ff0000010000
060000ffff000000ff
070000ff0100ffff00
040000ff0000000001
050000000101000000
060001000000ff0000
070000000000000000
04ffff000001010001
0501000000000000ff
0600000000010001ff
07000000000000ffff
0400ff000001000000
05000000000000ffff
06000000000000ff00
07010001ff00000000
040001000000ff0000
050000000000000000
06000000000000ff00
070000000000ff0000
04010001ff00010000
050000000000000000
06010000ff00ff0000
070000000000000000
040000010100000000
050000000001ff0000
060000000000ff0000
07000000ff000001ff
040000ff0000000000
0500ff000000000000
060000ff0001ff0001
070000000000010000
0400000100000000ff
050000000000000000
0600000000ffffff00
0700000000000000ff
040000000000000000
050000000000000000
060100000000000001
07ff00010001000000
040000000000000000
050001000000000000
060000000000000000
070000000000000001
040000000001010000
050000000000000000
06000000ff00000000
070000000000000000
04000000000100ff00
0500ff000000ff0000
060000000000000000
0700000000ff010000
040100000000010000
050000ff0000000000
060000000100000000
070000000100000000
0400000000000000ff
050000000000000000
06000000ff000000ff
070000000100000100
04ff000000000000ff
05000000000000ff00
0600ff000000000000
07ffff000000000000
04000000000100ff00
0500010000000000ff
060000000000000000
0700ff010000000000
0400ff000000000000
05ff00000101000000
060000000000000000
0700ff000001000000
040000000100ff0000
050000000100000100
0600000000000000ff
070000000100000000
0400ff010000000000
0501000000ff00ff00
06ff00000001000000
070100000000010000
040000000000ff0001
0500000000ff010000
060001000000000000
0701ff000001ff0000
0400ff010000000000
050000000000000000
06ff00010000000000
07ff00000000000000
04ff0000ff00000000
05010000ff000000ff
06ffff00ff00000000
070000010000ff0000
040000000001000000
0500000000ff000000
06ff00000000ff0000
0700ff000000ff0001
040000000000000100
0501000000000000ff
0601000000ffff0001
07ff00000000000000
040000000100010000
050001000100000000
060000000000ff0000
07000001ff01010000
040000ff0000000000
05010100000000ff00
060000000100000000
070000000000000000
040000010001000000
0500000000ff010000
060100000000000000
070000ffff00ff0001
040000000000000000
050100000000000000
060000000000ff0000
070000ff0000000000
04ff00000001000000
0501000000ff0000ff
060000ff0001010000
070001000100000000
04000000ff00000000
050000000000010000
06ff00000000000100
07000000ff00000000
040000000000000000
050001ff0100000000
06ff0000ff00000000
0700000000000100ff
040100000000000000
05ff000000000000ff
060000000000000000
070000000000000000
040000ff00010000ff
050000000000000000
0600000001000001ff
0700000000000000ff
040000000000000000
0500010000ff000000
0601000001000000ff
070100000000000001
040001000000000000
05ffff0101ff000001
06000000ff000000ff
07ff00000000010000
040000ff0000000000
05010001ff00ff0000
060000000100000000
070101000100000000
04000000ff00000000
0501ff000000000000
060000000000000000
070000000000000000
0400000000ffff0000
0500000100ff010001
060001ff0100010000
070000ff00ff00ff00
0400ff000000000000
0500ff000000000100
0600ff00000000ff00
07ff00010000000000
04ff00000101000001
05010000ff010000ff
06010000ff00000001
07ff00000100000100
04ffff000000000000
050000000100000000
060001000000000000
070000000000000000
040000000000000000
050000000000010000
060000000000000000
070000000001000000
04000001ffff000100
05000000000000ff01
06010000000100ff00
0700000000000000ff
04000000ffff000000
0500000100000000ff
0600ff000000000001
07000000ff00000000
04ff0000ff00000000
050001010000000000
060100000000010001
070000ff0000000100
040000000000000000
0500010001000100ff
060000000000ffff00
0700000000000000ff
0400ff000000ff0000
05000000ff00000001
060000000000000001
070000000100000100
0400ffff0001ff0000
050000000000000000
06000000000001ff00
070100000100ff0000
04ff0000000000ff00
0500010000000000ff
06000000ff00000000
0701ff000000000100
04000000ff00000000
0501000000ff000000
060000000000000000
07ff00000000000000
040000000000010000
050000ff0000000000
060000ffffff000000
0700ff000000000000
0401ff000000000000
050000ff0000ff0000
060000000000000000
0700ff000000ff0000
040100000000000000
0500000000ff0000ff
060000ffff00010000
07ff00000001000000
0400000100ff000000
050000000000000000
060000000001000000
0700ffff0000010000
040000000001000000
0500000000000001ff
060000000000000001
0700000000000000ff
040000000000000100
0500000000ff000000
0600ff000000000000
070000000001000000
040001000000000000
050100000001010000
060000000000ff0100
07000001ffff000000
0400ff0100ff000101
0500000001ffff01ff
060000ff0101000000
070000000101000000
040000000000000000
05ff000100ff0100ff
060000000000ff0000
070000000000000000
040000000000000001
050000010000000000
0600000100000000ff
070001000100ff0000
040001ffff00000000
050000000000000001
06000000010100ff00
070000ff0100000100
04ff00000000000001
050001000000000000
060000000000000100
070000000000010000
04000001ff00000000
050000ff0000000001
060000000100ff0000
07ff00000000000000
040000000001ff0001
050000000000ff0000
0600000100010100ff
070000010000000000
0400000001000000ff
050100000000000100
060001000000000000
070000000000010000
04000000000000ff01
0500ff01000100ff00
06000000010100ff00
0700000000ff010001
0400ff000000ff0000
05ff000100010000ff
060001000000000000
070000000000000000
04010000000000ff00
0500000000000100ff
060000000000000000
070000ff00000001ff
0400000000000000ff
05ff00000100000000
060000010000ff0000
070000000000ff0100
040000000000010000
050000ff0000000001
060001000000000000
0700ff000100000100
04ff00000000000001
0500000000ff000100
060100000000000000
0701ff000000000000
040000000000000001
050000000001000000
060000ff0000000000
070000000000000000
04000001ff00000000
0501000000ff000000
060100000000000000
07ff00000001ff0000
040000000000000000
050000ff0000000000
0601ff0000000000ff
0700010000000000ff
040000000000000000
050000000001000000
06ff00000000000000
070000000100000000
0400000000ffffffff
05000000000000ff00
060000010000ff0000
070100000000000000
0400ff0000ff010000
050000000001000100
0600ffff0000000000
07000100000001ff00
040000010000000100
05000000000001ff01
06ffff000000000001
070000000000000000
040001ff0001000000
05ffff000000ff0000
060000000000ff0001
0700000100ff0001ff
04000000ff000000ff
05ff00000000000000
060000000100000100
07000001ff01000100
040000000000000000
050000010000000000
0600ff000000000000
0700000000ffff00ff
040000000000000000
05000000000000ff00
06ff00010000000000
070000010000000000
040000000000000000
05000000ff00000000
060000ff0000000000
0700000000ffff0100
04ff01000000ff00ff
05ff00010000000000
0600ff000000000000
070000ffff00000000
040000000000000000
0500000000ff000001
060001000000000000
07ffff0000ff0000ff
0400000000000000ff
05010100ffff0100ff
060100ff0000010000
0700ff000000000000
040000010000000000
05ff00000000000000
060001000000000000
070000000000000000
040000000000000000
050000000001000000
060000ff0000000000
0701ff0000000000ff
04000001000000ff00
050000000000010000
06000000ff00000000
07000000ff0000ff00
040100000000ff0000
05ff000100000000ff
060000000000010000
0700ff000100010101
040000000000000001
050000000000000001
060000000000010000
0700ff000000010000
04ff0000ff0000ff00
050000ff0000000000
060000000000000000
07ff00000000000100
04ff00000001000000
050000000000010000
060000000000000000
070100000000000000
040000ff0000000000
050000000100000000
0600000000010000ff
070001000000000000
040000000100000000
05ffff00000001ff00
0600ff0000ff0000ff
07ff00000000000000
040000000001000000
050000000100000000
06ff00000000000000
070000000000000000
040000ff0000000000
050000010000000000
060100ffff00000100
07ff0000000100ff00
040000000000000000
0500ff000000000100
0600000000000000ff
070000000000000000
040000000001010000
050000ff00ff0100ff
060000000000000000
070001ff0000000000
040100000100000000
050000000000ffff00
0600ff0000ff000000
0700ff000100000000
04000100ff0000ff00
050000000000010000
060000000001000000
070000ff0000000100
040100000000000000
050000ff0001000000
06000100ff00000000
070000000000000000
0400ff000100010000
0500010000ff000000
0600ff000000000001
07000000000000ff00
04000000ff00000000
0500ff000000000000
060100000000ff0000
070000000000000000
040000000000000000
050000000000ffff01
06ff00000000000000
070001000000000000
04000000ff00000000
05ff00010000ff0000
060100ff00010000ff
070000000100000000
040000ff000100ff00
0500ffff00ff000000
06000000ff00000000
0700ffff0000000100
0400000000ff000000
050000ff00ff00ff00
0600000100000000ff
070100ff0000ff0001
0400ff000000000100
050101ff0000000000
060000000000000000
07ff00000000000000
04ff00000000000100
050000ffff000000ff
0600000000000000ff
070000000001000000
040100000000000100
050000010100000000
06ff00000000000000
070000ff0000000100
0400ff00ff00000000
05000000ff00000100
060000ff0000ffff00
070000000000000101
0400000000000001ff
05000000000000ff00
06ff0000ffffff0000
07000000000000ff00
04ff00ff0000010000
050000000000000000
060000000000ff0000
0700ff00000000ff00
04ff0000000000ff00
050000010000000000
06010000010000ff00
070000000000000000
040001ff0000000000
050100000100000000
060000010101000100
0700ff0000010000ff
0400ff00ff0000ff00
0500ff0000ff000000
06000001010000ff00
070000000000000000
040000000000000000
05ff00000000000000
060000000000000000
07ff00010100000000
04000000ffff000000
0500ff000000000000
060001000001010100
07ff00ff0000000001
040001000100000000
0500000000000000ff
06010000000001ff00
070000010100000000
040000000001000000
050000000000000101
0600000000ffff0000
070000000001000100
0400000000ff000000
050000000000ff0000
060001010000000000
070100ffff00000001
0400ffff000000ff00
050000ff0100010000
06000100ff00000000
070101000000010000
0401ff000100000000
0500000000ffffffff
06ff0000010001ff00
07ff0000ff00000000
04000000ff00010101
0500010001ff0000ff
0600000000000000ff
070000000100010000
0400ff000000000000
0500ffff0000000000
060000010100010000
070000000000000001
04000000000000ff00
0500ff000000ff0100
060000000000010000
070000ff0000000000
040001ff0000000001
050000000000000000
0600ff00ffff000000
070000010000000000
04ff00000000010000
05000000000000ff00
0600000100ff000000
070000000000000000
040000000000000001
05000000000000ff00
060000ff0000000100
07ff00000000000100
0400000000000000ff
050000000000000000
060001000000000000
070000ff0000000000
0400ff000000ff0000
050100000001010000
0600000000000000ff
0700000000000001ff
04000000ff00000000
050000000100000001
06000000ff00ff0000
0700ff000000000000
040100000100000000
050001000000010000
06010000ff00000000
07ffff010000000000
040001000000000000
050000ff00000001ff
0600000000ff000000
070000010000000000
040000000100ff0000
050000000000000000
06ff00ff00ff0000ff
07ff00ff00ff000000
04000001000000ff00
0500000001ff000000
06010000ff00000000
070001000000000000
040000000000000000
0500ff000000000001
060000000000000000
0700000000ff000000
040000000000000000
0500010000ff000000
06ff00000100ff0100
070000000000000101
0400000000ff000000
050000000000000000
0600000000ff000000
070001ffffff000000
040000ff0000000000
050000000000000000
060000000000000000
0701000100ff000000
040001000000000000
050000000100000000
0600000000000000ff
07ff0000ff00000000
04000000000000ffff
050000000000000000
06000001000000ff00
0700000000000000ff
04000000000000ff01
05000000010001ff00
060000000100000100
070100010000000000
040000000000000000
050000000000000000
0600010100ff010000
070000000000000000
0400ffff0000000000
05ff00ff0100000000
0600ff000000000001
070100000001000000
040001000000000000
0501000000ff0000ff
0600000000ff000000
070001ff00000000ff
040100010000010000
050000000001000000
0600ff000000000000
070000000000000000
040100000001ff0100
050000000000000000
0600000000000100ff
070000000000000001
0400000000000001ff
0500000001ff0000ff
0601000000000000ff
070000000000000000
040000010000000000
050001010100000000
06000000000000ffff
0701000000000101ff
0400000000ff000000
0500ff00000000ff00
0600ff0000ff000000
070000000000ff00ff
040000ff0000010000
05ff00010000000100
060000000000000000
070000000000010000
040000000001010000
050000000000000000
060001ff0000ff0000
07000001000000ff00
04000000000000ff00
050000000000000000
060000000000000000
07000001010000ff00
040000000000000000
050000000001000001
06ff00000000000000
070000000000000000
040000000000000000
050000ff00010000ff
060000000000000000
0700000000ff000000
040000000000010000
0500ff000000000000
06010000000100ff00
07ff0000000000ff00
040000010000010000
050000000000000000
06000000000000ff00
070000000100000000
04ff00000000000100
050000ffff00ff00ff
060000000000000000
070000000000ff0000
0401000000000000ff
05ff000000ffff0001
06000000010000ff00
070000000000000000
04ff00ff0000000000
0500ff000000000100
060000000000000000
0700000000000001ff
0400010000ff000000
0500010000000100ff
060000000000000000
070000ffff00000000
04000000ff01000100
050000000000000001
060000000000000001
070000010000000001
04000000ff00000000
050000ff0000000000
0600010101ff000000
07000000010000ff00
0400ff000000000000
050000000000000000
060000000100ff0000
0700000000000000ff
040000010000000000
050000000000000000
060001ff0000000100
0700ff00ff00000000
040000000000000000
0500ff000000000100
06000000000100ff01
07ff0000000000ff00
040000ff0000000001
05000000ff00000000
060000000100000000
070000000000000100
040000000000000001
050000000000000000
060000000001000001
070000010000000000
0400ff000001000000
050000000000000000
06000000000101ff00
0701000000000000ff
040000000000000000
050000ffff00000000
060000000000000000
07000000ff00000000
040000ff0000000001
050000000001000100
060001000000000001
070000000000000000
0400010000ff000000
050000000000000001
0600ff000000000000
070000000000000100
040000010100000000
050000000100000000
060000ffff0000ff00
070000000000ff0000
040100000000ff0000
050000000001000000
060001010000000000
070000000001000000
04000000ff00000100
0500000000ff000000
060000000000000000
0700ff0000000000ff
040001000000ff0000
05000000000000ff00
060000ff00ff000000
070000000000000000
040000ff0000000000
050000000101000100
06000100ff0000ffff
07ff00000000000000
0400000000ff000001
0500ff00ff00000000
06000000ff0100ff00
070000ff0000000000
0400ff0000ff000000
050100000000000000
06ff00ff00ff000001
070000000001ff0000
040000000000000001
050000ff0000000000
060000000000000000
07ff00000000000000
0400ff000000000000
050000ff0101000000
0600ff000000ff0000
07000100ff00000000
04ff01000000010000
050000ff0000000100
060001010000010100
070000000000000000
040000000000000000
0500000000ff0000ff
06ff000000000000ff
070000000000000000
0400000001010000ff
050000000000000000
06ff01010000000000
070101ff0100ff0000
040000000000ff0000
0500000100ff000000
0600000000000000ff
070000000000000000
040000000000000000
05000001ffff000000
060000000001000000
070000000100010000
0400ff00000000ff00
0500000000ff010000
060000000100000000
07000000ff00000100
0400ff000000010000
050000010000000000
060000000000000100
07000000ff000000ff
0400000000000000ff
05ff00000000010000
060000010000000000
07000000ff01000100
040000010000000000
050000010100000000
060000010000000000
070000000000000100
040100000000000000
050001000000000000
06000000000000ff00
07ff00ff0000000000
040000000000000000
050000ffff00010000
060000ff0100000000
0701000000ff0000ff
040000000000010000
050000000000000000
060000000000000100
070000000000000000
040100000000000000
05000000ff000000ff
0600ff000000ff0101
0700ff0000010000ff
040000000000000000
050000000000ff0000
06ffff000001ff0000
07010000ff01ff0000
040100000000000000
05ff0000000101ff00
060001ff0000000000
070000010000000000
040000000001000000
05ff00000001000000
06000001000000ff00
070001000001000000
040100000000000000
050000000000000000
0600000000ff000000
070000ff000000ffff
040000000000000100
05010000ff0000ff00
060000000000000000
070000000000000001
04ff00000000000000
0500000000ff000000
0600ffff0000000100
070000000000000000
04000000ff00000001
05000001ff00000000
060000ff0000000000
07000001000001ff00
0401000000ff000000
050000000101010000
060001000000000000
0701ff0000000000ff
0400000000000000ff
0500000000000000ff
060000010100010100
07000000000000ff00
0400000000ff000000
050000000000ff0000
060000000000000000
0700000100010000ff
04000100000000ff00
050100000000000001
060000000000000000
07000000ff00000000
04ff0000ffff000000
050000010000000000
060000000000000000
0700000000ffff00ff
040000000000010000
05ff00000000000000
0600ff0000ffff00ff
07ff00000000000000
040000010001000000
0500ff000000000000
060000000100000000
07000000ff00000000
040000000000000000
050000010000010000
06000000000000ffff
070100000000000000
04000000000000ff00
050000000000000000
060001000000ff0000
070000000000ff0000
040000000000000001
050100ffff00000000
06ffff000100ff0000
070000010000000100
240000000000000000
25000000000000ff00
2600000000ff0100ff
270000010000000000
0400ff000000000000
050000000000000000
060000000000000000
070001000000000000
040000000000010000
0500ff000000ff01ff
0600ff0000000000ff
070000010100000000
0401000000ff000000
050000000000010000
06ff00000001000000
07ff01000000ff0000
040100000000ff0000
05ff00000000000000
060100010000000000
070000000100010001
040000ff000000ff00
05000000ff00000000
060001000000000000
070000ff0000010001
040000000000000000
05ff00ff0000000000
06000001ff01ff0000
070000010000000000
040000000000000000
050000000000ff0000
060001000100000000
070000000000000000
04000000000000ff00
05000000000100ff00
0600000000ff000000
070000000000ff0000
0400000001ff000100
050000000000000000
0600ff00ff0000ff00
07000000000001ff00
040000000000000000
050000000000000000
060100000100000000
0701ff000000000000
040000000000010001
050000000001000001
060000ff00ff000000
070001ff0000000000
040000ff0100000001
050000000000010000
06000000ff000000ff
070000000000ff0000
0400000001ff000000
0500ff000000000000
0600000000000000ff
070000000000000000
040000ff00ffff0000
0500ffff0000000100
0600ff0000ffff0001
070000000000000000
040000000000000100
0500000000ff000000
060000000000000000
07000000010000ff00
0400ff010000000000
050000000000010000
060000010001000001
0700000000ff000000
040000000000000000
05000000ff0000ff00
060000ff0100000000
0701ff000001010100
04000000ff00000000
0500000000ff000000
06ff01ff0000000000
0700000000ff000001
0400ff000000000100
050100000100000000
0600000000ff000000
0700ff00000001ff00
040100ff0000000000
05000000ff00000100
060000000100000000
0700ff0000000000ff
040000000000000000
05000000000000ff00
060000000000ff0000
070000000000ff0000
040001000001000000
0500ff0000010000ff
060000ff0000ff0001
070000010000000000
040000000000010000
050001000001000100
060000000000010001
070100000000000100
04000000ff00000001
0500000000ff000100
0600000000ff00ffff
0701ff000000000000
040000000100000000
05010000ff01000100
060100000000000000
070100000100000000
040000010000ffff00
0500ff000000010001
060100000000000000
070000010001000000
0401010000ff000000
050000ff00000000ff
0600ff00ff00000100
070000ff00000000ff
04000000ff00000000
050000000100010001
0600000100ff000000
070000000000000000
0400000000ff010100
050001000000ff0000
0600000000000000ff
070000ff000000ff01
040000000000ff0000
0500000001000000ff
0600000000ff000000
070000000000000000
04ff00000000000000
050000000000000000
060000000000ff0000
070000010000000000
040000ff0000000000
050000000000000000
060000000000000001
07000001000000ffff
04000000000000ff00
0500000000000000ff
06000100000000ff00
070000000000000000
040000000000000000
050000000000000000
060001000000000000
070000ff00ffff0000
040001010000ff0001
05ff000000000000ff
060000000000000000
070100000000000001
040100000000010001
05000000ff00000000
060000000100000000
0700ff000000000000
040000000100ff0000
050000000000ff0000
06000000ff00000000
070000000000000000
0400000000000000ff
05000000010000ff00
060000000000000100
070000000000000000
04ff000000ffff00ff
0500ffff0000000000
0600ff000000000000
070001ff00ffff0000
040000000000000000
05000101ff0000ff00
060000000100ffff01
070000000000000000
040001000000ff0000
0501000000ffff0000
060100000000ff0000
070100010100000000
040000000000000000
050001000000010100
060000ff000000ff00
070100000000000001
04000000000000ffff
050000000000000000
0600000000ff000000
0700000000ff000000
040000000000ffff00
0500000000ff010100
060000000000000000
070000000000000000
040001000000010000
0500010000ff000000
060100000001000000
070000010000000000
0400010000010000ff
050000000100000000
06010000000000ff00
0701ff0001000000ff
0400000000000000ff
05ff01000000000001
06ff00000000ff00ff
070001000000ff00ff
0400ff000000010001
05ff00000100000000
060000000000000000
07ff0000000000ff00
04ffff000000000000
0500ff000000000000
060000000100000000
070101000000000000
040000ff0000000000
050000000000010000
060100000000000000
070000ff0000000000
0400ff000000000001
05ffff000001000000
0601000100000000ff
070000ff0000000101
040000000000000000
0500ff000000000000
06010000ff000000ff
070000010100000000
040000000001000000
050000010000000000
060000000000010000
0700000000ff000000
0400000000000000ff
050000000101000000
060000000000000100
070000000001000001
040001000000000000
05000000000000ff00
060100000000000000
07000000ff000000ff
040000000000000100
0500000000000001ff
060000000000010000
0700ff000000000000
04000000000000ff00
050000000000000000
0600ff0000ff000000
070000000000ffff00
04010000ffff00ff01
050101000100010000
0600000000000000ff
0700000100000000ff
040000000001000000
05000000000000ff00
060000000000000000
070000000000ff0000
040000000000000001
0500000001ff000001
060001000000000000
07ff00000000000100
04ff01000001000100
05000000000000ff00
06ff000000000000ff
0700000000ff00ffff
0400ff0000ff010000
050000000000000000
0600000000ff000000
070000000001000000
040000000000000000
050000010000000000
06010000000000ff00
070100ff010001ff00
040000000000ff0001
050000000000000001
0600ff00ff00000000
070000000000010000
040000000000000000
05ff000000000000ff
06ff00000000000100
070000000000000000
0400ff0000ff0000ff
050000000000000000
0600ff000000000000
070000000100000001
040000000000000000
0500000001ff000000
060100000000000000
070000000000ff0000
04ff000000ff000000
050000ff00ff010000
0600ffff0000000000
070000000000000000
040000000000000000
050000000000000000
060000000001000000
070000000000000100
040000000000ff0100
05ff000000ff000000
06ff00010000000001
0701010101ff010000
04000000ff0000ff00
05ff00000001000000
060000000000000000
07ff00000000000000
0400ff000000000000
05000000ffff000000
060000000000000000
070000000100000000
040100000000000100
05000000ff00000000
060000000000000000
070000010100000000
04ff00000000000000
050100000001000100
060000000000000001
0700ff0000000000ff
040101000000010000
050100010001000000
060000000000000000
0700ff000000000000
040000ffff00010000
05000000000000ff00
060000000100ff0000
070000ff0000000000
040100010000000100
050000010000000100
06ff00000000010100
07ff000000ff000000
040000010000010000
050000000000ff0000
060000ff0001000000
0700000000000100ff
040000000001000001
050000010000000000
060000000000010000
070001010000000000
0401000000000000ff
050000000100000000
06010000ff00000000
07000100ff00000000
040000000000010000
0500000000000101ff
060000010000000001
07000000ff00000000
040000ff00ff000000
050000000000ff0000
06000000ff00000001
0700ff000100000000
040001000001000000
0500ffff0100000000
06000001000000ff00
070000000000000000
040000000001000000
05000000ff000000ff
060000010100000000
0700ff000000010000
040000000000010100
050100000000000100
060101000000000000
070000000000000000
040000000000000000
05ffff000000000000
060100000000000000
070000000000000001
040000000000000100
0500ff000000000000
06000000ff00000000
0700ff000000000001
