--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -74,3 +74,9 @@
      - 32
      - 0
      - 0
+   * - hold
+     - 11
+     - 54
+     - 52
+     - 0
+     - 0
--- /dev/null
+++ b/tests/cases/hold/beats.hex
@@ -0,0 +1,54 @@
+140b08b20f2062942
+46e63650d8b426c8c
+09597e739ec885bf5
+0b6e3a5d69d7c1707
+222e131b61f7dba0c
+16796a3a0f2060d43
+0f3c927da3471c4a0
+0db7b5f226cd08b5c
+0e42ef5267ede960d
+289a7f152fe8e6a4d
+17d77ec60f2062d44
+0b7215601626253e7
+429002d150aae8947
+0f3963d2affbc0a0b
+2896109cab3e92bc3
+1d26deb00f2063d45
+08bd4e31876507d2a
+0471deab4583bafdb
+0d630c29472fb9664
+2e065d2feb2e1c286
+1b7064200f2060946
+0fd7f414e31029d11
+086f8d3ee295faebe
+0ffca846f2f8f2e25
+6d7c17d04d9ecc9d8
+1a14f8440f2061947
+03cf9b0d47006d973
+0f49806dbfb9bf7b7
+07e3244749bbd2b99
+26f0d5aebc55a4f63
+1f5d2aea0f2061148
+4bf7ed59da2695486
+4188f81553c2d9adf
+067d3082d356f4504
+24d449b9a0bd1750a
+1f53cb300f2062549
+0ecfdbe14904bd8ec
+0309214fb970a5db3
+0e82db8743f78f233
+208e40a1323e30042
+1c81701c13206314a
+05eb92052e80619fd
+08bab8e6f218fbe7c
+0ec93ee966f6c4c29
+04c5398453d708616
+6dc7b4d724070de5a
+102a344a07341914b
+0506ddab1c6782f5e
+2a3db69cc6c4acb2f
+1f9895dc0f206154c
+46746f148c43032a2
+4c071750b778727cf
+4b05f73d92ff91435
+6f2fb0237117a0c52
--- /dev/null
+++ b/tests/cases/hold/descs.hex
@@ -0,0 +1,11 @@
+08062942
+08060d43
+08062d44
+08063d45
+08060946
+08061947
+08061148
+08062549
+0806314a
+4001914b
+0806154c
--- /dev/null
+++ b/tests/cases/hold/meta.hex
@@ -0,0 +1,5 @@
+0000000b
+00000036
+000000d0
+00000000
+00000000
--- /dev/null
+++ b/tests/cases/hold/profiles.hex
@@ -0,0 +1,8 @@
+00ff0225
+00ff0100
+00ff041a
+00ff0034
+00000001
+00000001
+00000001
+00000001
--- /dev/null
+++ b/tests/cases/hold/reports.hex
@@ -0,0 +1,11 @@
+0000000500000000
+0005000500000010
+000a000500100000
+000f000500100010
+0014000500200000
+0019000500200010
+001e000500300000
+0023000500300010
+0028000600400010
+002e000300500080
+0031000500d00000
--- /dev/null
+++ b/tests/cases/hold/vectors.hex
@@ -0,0 +1,208 @@
+0004300aafbfcff17fec50438fd8e008301f4036700d9fd970422ff5b004bfb260074
+00043fc98ff260268fbdd00a4ffb404d9ff8bff55040300e8013afbc70271ff7cfe0b
+00043ff4a0c35eb11058afb5ef22afdecf8300a5ef949003b00010e4afd3e03750d5b
+10043fcd503b3f8900301f8e9ffbef556f5a707e9f0c70dbbfd780bd50ad2fadf0ad2
+00143fb3afec7fd53ffa1ff9af8ea048c00b601d3fec901fa044bff98ff84ffe3055c
+00143fd1d01abff14fb3fff5800f0012bfa2e03b601ad03baffe9ff56078afc82fed4
+00143f75df045ff2c0de1fb73eb9c03d90bfc019aec1609581226ffa2f5d8ff931629
+10143037f0d84f18df43d057703c3fb52f03a0dbb0956fbbaf88209a60dfff70dfa67
+00443fb86fe8b0421fc380015ffa306070128fcfa03ee015a010bfab101160134fe60
+004430305fc11fea5fef4054efee9fecb019f04790174fbde03c7ffea005cf9f8fed7
+00443fe38fbdafcb8fd770225ffbff97cfb31094bf8a006ce0301055f0ad2f3f20547
+10443fde7045cf1fd000101d4f22a04d9fdbb08fa0122fc14058b050dfd3dff4f07d1
+085430345fe1702ac041bffc901d6fd9003ebfcacfe16fe04ff73ffc9fb3d0239ff43
+085430244025e030a0017ff270537fed50046fbab025dfe62fb6fff28fe9e037dfb9f
+08543ed2f0429095af9fef145ff7f0e07f819f76bfffa1387fe43f57309bb09c20245
+18543f9500227fbbcff9afb48f8650580fb98038dfdf805e803e0ff7702a2013b05c4
+00045ff510076005b0022ffdffff9ff09002e001affe3002dff9cff38ffde0020ffc8
+00045ffe5001cffd2006300c70021ffdf0037ff510076005b0022ffdffff9ff09002e
+00045f305064d0158058e00c8fa84f3bf00fb00ca03f60779f839f9a1fbd101c7035f
+100450046fe94fa7b09ba08e9053f00fbfca0f590053d034c039901d8f7f9f3bffe38
+00145084607a8fcec077bf939fe1108a7043d01b00621f889fa9b0704fd1805350272
+001450370fbf50d040562fe1a00cbfeb5f9a00a5d0287fcea01ecf71ef8f204b90053
+00145f659f920ffadfb51fbc8fd63f0740039fb03039eff5c05a4f5b106ccff5107bf
+10145f6970269f590056e0446079800ae07e0fc6107860ac006640a2d036b00150039
+004450062ff3e0005ffb4002200710093ffaa002effd0fffc00c5005d00230006ffd3
+00445ffd1002f0003ff3affa2ffdcfff9002c0062ff3e0005ffb4002200710093ffaa
+00445063607cf0d0d0e410a6201dbfdae0f61ff481726fec603eef24a056bf3610d4f
+1044501c8eb63032efe051040fba50f61f2b008c106bf0f010c4c0b72ff50fdae0c9e
+08545084607a8fcec077bf939fe1108a7043d01b00621f889fa9b0704fd1805350272
+085450370fbf50d040562fe1a00cbfeb5f9a00a5d0287fcea01ecf71ef8f204b90053
+08545f659f920ffadfb51fbc8fd63f0740039fb03039eff5c05a4f5b106ccff5107bf
+18545f6970269f590056e0446079800ae07e0fc6107860ac006640a2d036b00150039
+00047f3970865f141006bfc06f81e01780150fc08105af6870c74f98efd9a0359fe80
+000470080f7f90223013bf6600c3ff17c06fbf998fb970321012f03bf0fd6fc110dc7
+00047fc75fdb8fd150167016c021dff05ff74fabc01a9feea046c03a701400031ffc4
+10047010e034e0046ff1dfb08feb6fced02cb01f00260ff95008dfcbb035901120399
+00147f80ef93cffc9079a02e20054f5dfffe6fe560dd314c505910af1f125f2c0f8ad
+001470bbafb38f69cf10eeff0060706f711580db10157fe6afbf0018b028a0b1ff8ec
+001470ed5f9740918fe70003f09ffff17ff5cfe32f267025fffb30b920d6e06b80030
+10147fd7c0ec204830128081fefa60250fb1600f00dc4010304dbfe93f53805fbfae6
+00447f7ba14e2fbc6059ef1c9f65af7b1080309fa130500310528ed3502ccfe670ce6
+00447f56af0e2f40804c801b716c1ff3205d8eeeafb1efa1609fd0f540e83022b0612
+00447fd68fefffb1304f1fefa02ee004dfd34fe9a0058fff4059900300208fcf8fe59
+10447fd630181005cfd8cfe09009bfe350615005c0223fe88fc9ffde2010d01c10617
+08547fc5ef81ff69c00a7ff530303010902dd009c09fd095b070d0a50f58efcb8f2e4
+08547076afc55ffc9f802f37f0359fbcd0e610b6b052d09d5fa74022dfe210127feb5
+0854709d6059ef42a06f6f43902740c81fa9212a6fb83ff77060ff50b0382fd2df358
+18547f31cf8520879fda00e55060bfd330af7f92402220763f1280a0ef3a5fdf109b6
+0004900ebf78a041eff37fc6406400715fbdb06eb0091f983fd13056c004004f10675
+0004906a4faae0379025df90901e007f4021504810548fd79f95503a40404feec0814
+00049091bfa25f935fae9ff220457fcfc02b00685054604d6f6d6f13dfefc04f70e50
+100490a940251fecbf794fc4b026efbf5ffc400e7085809ebfceff645f4daf9600daa
+00149004803e60075f5d9fbb803cd023dfe1dfdc2f830fd95063c0252f849fbccfdf9
+00149fd7302f10784f922fa4dffa702ec004003eef8e5f9dd02b50715fc30fe75fb96
+00149fd2efe69fd770221027f0661ff02008e02d100a4fd040271fd8003b606820403
+10149ff22fce3fcb1ffb6fd3e0648fee6ffb101890270fc27ff9dfb9a00de01c40775
+0044900ebf78a041eff37fc6406400715fbdb06eb0091f983fd13056c004004f10675
+0044906a4faae0379025df90901e007f4021504810548fd79f95503a40404feec0814
+00449091bfa25f935fae9ff220457fcfc02b00685054604d6f6d6f13dfefc04f70e50
+104490a940251fecbf794fc4b026efbf5ffc400e7085809ebfceff645f4daf9600daa
+08549fdbf01a3017ffe6bfcc80747ffb4fdf9004b0244fc8b057c0142fca0fe5605ef
+08549fd3fff92022efff0f89502de0139fe5afe9801cff9a901700342fe83fa9e0307
+08549ff4f0ca8fc430b62021310c900ce0e5100b00880fe380f4afdec0f6804b60c5c
+18549f68c0879f548056bf5920d5cf66c0ab7fa740684f3e60993f39d0974fa940c19
+0004a07f5f085039cf7c901ac0242fe32029cf58dfc0defd0fb97f7390365075f099a
+0004afbd40a5c02c0fbed0871eca005a7ed46ff6bfdcffb2a0be9f73b09def2eaff09
+0004afde9fd64ff62fa850207fb7e02bcff31000302bffc1c03d9facb021ffdc2ff45
+1004affb1ff500207fd0d0369fcd1021ffea8ff0e00d5fc79014efc03fffbfdcffecf
+0014affd8fb7402b8fcb1047400a402bb02e0fdf901affa5aff14fbaefd7a00dafdd6
+0014a00eefff103b200ec033b00e2ffe5005bfd61ffc6fe10feaa0041fd770111fe02
+0014a0b37faec03a2f9bcfb02fb5df765fca4f85afc69fa80fe4bfcf8049e00ee0b34
+1014a083000e1080800a40553fcebff11f78bf8a0f652f733fb4dfad30248fe9806a7
+0044a0652ea8507b0f32307d6030a00f6082af2760171e9a6fc0af36dfe79095703bb
+0044a01ff099606d3009506cbf2a1ffc6ef3cfa7ffa01fba005bdfca106c8f87801cf
+0044afad9ffc4fdd3fe64028bff73054601d003da033dffef022ffd3cfef6fdd1fba2
+1044afd37fe8aff30ffb100b4015900c802d5004403210057017a0120feaf01b8fccc
+0854afe81fc390154fec2037b02f402d3046bff760217fccbfe95fe02fc8901e0fcaf
+0854aff71ff890140016b00e801d4fedf0182fe25011c0021000e0291fe70029cfdeb
+0854af99c0f39f1830ab1f527021e04b1fb851323fa90134ffeec05e40400f6c1029d
+1854aee7efd47f453fde0010600a1093e05ac084e0b05030e0b49007c02af0165f56e
+0004b0000000000000000000000000000000000000000000000000000000000000000
+0004b0000000000000000000000000000000000000000000000000000000000000000
+0004b0096f74b08b4ff69f74bff69ff69f74b084e02c4f82ffc1702c4f7b1fc1707d0
+1004b069dfa4f069d05b0fa4ff96205b0f96203e807d0fd3bf7b107d0fc17f7b102c4
+0014bff8e0017fe1dfeba00170071feba01e2febbfe19ffe90072fe19014400720016
+0014bff9fffbfff8cfdc5ffbf0060fdc500730072fdc4ff9f0041fdc4ff8d00410060
+0014bfe78f52ffa48009af52f0187009a05b7fa76fe62f56bfd3bfe620589fd3b0a94
+1014b06a2f752fb80fc6bf752f95dfc6b047ffd3bfaf4fa76f68afaf402c4f68a0589
+0044b0000000000000000000000000000000000000000000000000000000000000000
+0044b0000000000000000000000000000000000000000000000000000000000000000
+0044bff6a08b5f74a009508b50095009508b5f7b1fd3a07d003e8fd3a084e03e8f82f
+1044bf96205b1f962fa4e05b1069dfa4e069dfc17f82f02c5084ef82f03e8084efd3a
+0054bffe90072fe19013f00720016013f01e6fdc2006f00600040006f023d0040ff9f
+0054bff9f0040fdc5ff8e00400060ff8e023afe1cfeba00160072feba01e30072ffe9
+0054bf571fd3dfe5a057ffd3d0a8e057f01a5fc60047af95e08ae047a039f08ae06a1
+1054bfa8ff68afaf702c3f68a057002c30508fa49009af5260173009a05b601730ad9
+0084b0000000000000000000000000000000000000000000000000000000000000000
+0084b0000000000000000000000000000000000000000000000000000000000000000
+0084b0096f74b08b4ff69f74bff69ff69f74b084e02c4f82ffc1702c4f7b1fc1707d0
+1084b069dfa4f069d05b0fa4ff96205b0f96203e807d0fd3bf7b107d0fc17f7b102c4
+0094b00610040006f023d0040ff9e023dff90ff8d023e0061ffbe023e0072ffbeff9e
+0094b00160072febd01e60072ffe901e60142fe19014400730016014401e60016ff8c
+0094bf96b08c0047a039f08c00694039ffb8502c80511058909750511fd370975fa76
+1094bf525017300a605b901730ada05b9ff59fe630589fd380aa10589019c0aa102c7
+00c4b0000000000000000000000000000000000000000000000000000000000000000
+00c4b0000000000000000000000000000000000000000000000000000000000000000
+00c4bff6a08b5f74a009508b50095009508b5f7b1fd3a07d003e8fd3a084e03e8f82f
+10c4bf96205b1f962fa4e05b1069dfa4e069dfc17f82f02c5084ef82f03e8084efd3a
+00d4b0060ffbf023a0071ffbfff9f0071fdc501e60142ffe9ff8d0142fe19ff8d0016
+00d4b00720017014601e10017ff8d01e1feb90073023b0041ff9e023bff8cff9effbe
+00d4b059609600508fd3c0960fa69fd3cfaf705b9ff590ad1fe77ff59fa46fe77f52e
+10d4bfd3c0a8f0586018f0a8f02c3018ffa79047f039408c006940394fb800694f73f
+0104b0000000000000000000000000000000000000000000000000000000000000000
+0104b0000000000000000000000000000000000000000000000000000000000000000
+0104b0096f74b08b4ff69f74bff69ff69f74b084e02c4f82ffc1702c4f7b1fc1707d0
+1104b069dfa4f069d05b0fa4ff96205b0f96203e807d0fd3bf7b107d0fc17f7b102c4
+0114bffe9ff8d0145fe1dff8d0016fe1dfeba01e6febbff8dffe8febbfe19ffe80072
+0114b0041ff9f023aff8cff9fffbeff8cfdc5023b0072ffbfff9e0072fdc4ff9e0040
+0114b0ad1fe77ff65fa48fe77f52efa48009a019dfa7602c4f56afa76fe62f56afd3b
+1114b08ae06a20394fb8006a2f751fb80fc6b050bfd3b0976fa76fd3bfaf4fa76f689
+0144b0000000000000000000000000000000000000000000000000000000000000000
+0144b0000000000000000000000000000000000000000000000000000000000000000
+0144bff6a08b5f74a009508b50095009508b5f7b1fd3a07d003e8fd3a084e03e8f82f
+1144bf96205b1f962fa4e05b1069dfa4e069dfc17f82f02c5084ef82f03e8084efd3a
+0154bff8effe9fec0fe19ffe90071fe19013fff90fdc2ffbf005ffdc2006f005f0040
+0154bffc0ff9f0071fdc5ff9f003ffdc5ff8e0145fe1cff8e0016fe1cfeba00160071
+0154b02c3f571fa80fe5af571fd3cfe5a057ffb85fc60f751f95dfc60047af95d08ae
+1154b0976fa90fd3cfaf7fa90f689faf702c3ff65fa49fe8df525fa49009af5250172
+0184b0000000000000000000000000000000000000000000000000000000000000000
+0184b0000000000000000000000000000000000000000000000000000000000000000
+0184b0096f74b08b4ff69f74bff69ff69f74b084e02c4f82ffc1702c4f7b1fc1707d0
+1184b069dfa4f069d05b0fa4ff96205b0f96203e807d0fd3bf7b107d0fc17f7b102c4
+0194bffc00061fdc2006f0061003f006f023dfdc1ff8d00410060ff8d023e0060ffbe
+0194bff8e0017fe19febd00170071febd01e6febbfe19ffea0072fe19014400720015
+0194bf73ff96bfc60047af96b08c0047a039ffaef02c7f68a058902c7051005890975
+1194bfe8cf525fa4700a6f525017300a605b8fa76fe63f55ffd38fe630589fd380aa0
+01c4b0000000000000000000000000000000000000000000000000000000000000000
+01c4b0000000000000000000000000000000000000000000000000000000000000000
+01c4bff6a08b5f74a009508b50095009508b5f7b1fd3a07d003e8fd3a084e03e8f82f
+11c4bf96205b1f962fa4e05b1069dfa4e069dfc17f82f02c5084ef82f03e8084efd3a
+01d4b00410060ff8e023a0060ffbe023a0071febd01e60072ffe801e60142ffe8ff8d
+01d4bffe90072fe1e014600720016014601e1fdc40073006100400073023b0040ff9e
+01d4bf6a0059502c305080595095f0508fd3c00a605b901880ad005b9ff590ad0fe77
+11d4bf571fd3dfe700586fd3d0a8e0586018ffc6b047ff96c08c0047f039408c00693
+0204b0000000000000000000000000000000000000000000000000000000000000000
+0204b0000000000000000000000000000000000000000000000000000000000000000
+0204b0096f74b08b4ff69f74bff69ff69f74b084e02c4f82ffc1702c4f7b1fc1707d0
+1204b069dfa4f069d05b0fa4ff96205b0f96203e807d0fd3bf7b107d0fc17f7b102c4
+0214b0072ffe901e20146ffe9ff8d0146fe1d014401e60017ff8d01e6febbff8dffe8
+0214b006000410073023b0041ff9f023bff8cff8d023b0061ffbf023b0072ffbfff9e
+0214b01880ad105b7ff650ad1fe77ff65fa480589019d0a9502c4019dfa7602c4f56a
+1214bf95d08ae047f039408ae06a20394fb8002c4050b058a0976050bfd3b0976fa75
+0244b0000000000000000000000000000000000000000000000000000000000000000
+0244b0000000000000000000000000000000000000000000000000000000000000000
+0244bff6a08b5f74a009508b50095009508b5f7b1fd3a07d003e8fd3a084e03e8f82f
+1244bf96205b1f962fa4e05b1069dfa4e069dfc17f82f02c5084ef82f03e8084efd3a
+0254b0017ff8e01e6fec0ff8effe8fec0fe19023dff90ffa0ffbeff90fdc2ffbe005f
+0254b0061ffc1023a0071ffc1ff9e0071fdc501e30145ffeaff8d0145fe1cff8d0015
+0254b0a8e02c301a6fa8002c3f571fa80fe59039ffb8506a2f751fb85fc60f751f95d
+1254b057009760508fd3c0976fa8ffd3cfaf705b7ff650adafe8cff65fa48fe8cf525
+0284b0000000000000000000000000000000000000000000000000000000000000000
+0284b0000000000000000000000000000000000000000000000000000000000000000
+0284b0096f74b08b4ff69f74bff69ff69f74b084e02c4f82ffc1702c4f7b1fc1707d0
+1284b069dfa4f069d05b0fa4ff96205b0f96203e807d0fd3bf7b107d0fc17f7b102c4
+0294bff9fffc0ff90fdc2ffc00060fdc2006f0072fdc1ff9f0040fdc1ff8d00400060
+0294bffe9ff8e0142fe19ff8e0016fe19febd01e6febbff8effe9febbfe19ffe90071
+0294b0694f73ffb85fc60f73ff96bfc60047afd38faeefa76f689faee02c7f6890589
+1294b0adafe8cff59fa46fe8cf525fa4600a6019dfa7602c8f55efa76fe62f55efd37
+02c4b0000000000000000000000000000000000000000000000000000000000000000
+02c4b0000000000000000000000000000000000000000000000000000000000000000
+02c4bff6a08b5f74a009508b50095009508b5f7b1fd3a07d003e8fd3a084e03e8f82f
+12c4bf96205b1f962fa4e05b1069dfa4e069dfc17f82f02c5084ef82f03e8084efd3a
+02d4bffa00041fdc5ff8e0041005fff8e023afe19febd00170071febd01e60071ffe8
+02d4bff8effe9feb9fe1effe90071fe1e0146ff8cfdc4ffc00061fdc400730061003f
+02d4bfa6af6a0faf702c2f6a0059502c20508fa4700a6f52f018700a605b801870ad0
+12d4b02c3f572fa7afe6ff572fd3cfe6f0585fb81fc6bf740f96bfc6b047ef96b08bf
+0304b0000000000000000000000000000000000000000000000000000000000000000
+0304b0000000000000000000000000000000000000000000000000000000000000000
+0304b0096f74b08b4ff69f74bff69ff69f74b084e02c4f82ffc1702c4f7b1fc1707d0
+1304b069dfa4f069d05b0fa4ff96205b0f96203e807d0fd3bf7b107d0fc17f7b102c4
+0314b00170072feb901e20072ffe801e20146fe19014400720016014401e60016ff8d
+0314bffbf0060fdc40073006000400073023bfdc4ff8d00410061ff8d023b0061ffbe
+0314bf52f0188009a05b701880ad005b7ff65fe620589fd3b0a940589019d0a9402c4
+1314bf751f95efc6b047ff95e08ae047f0394faf402c4f68a058902c4050b05890975
+0344b0000000000000000000000000000000000000000000000000000000000000000
+0344b0000000000000000000000000000000000000000000000000000000000000000
+0344bff6a08b5f74a009508b50095009508b5f7b1fd3a07d003e8fd3a084e03e8f82f
+1344bf96205b1f962fa4e05b1069dfa4e069dfc17f82f02c5084ef82f03e8084efd3a
+0354b00720017013f01e60017ff8d01e6fec0006f023d0041ff9f023dff90ff9fffbe
+0354b003f0061ff8e023a0061ffc0023a0071feba01e30072ffe901e30145ffe9ff8d
+0354bfd3d0a8e057f01a60a8e02c201a6fa80047a039f08ae06a1039ffb8506a1f751
+1354bf68a057002c30508057009750508fd3c009a05b701730ada05b7ff650adafe8c
+0384b0000000000000000000000000000000000000000000000000000000000000000
+0384b0000000000000000000000000000000000000000000000000000000000000000
+0384b0096f74b08b4ff69f74bff69ff69f74b084e02c4f82ffc1702c4f7b1fc1707d0
+1384b069dfa4f069d05b0fa4ff96205b0f96203e807d0fd3bf7b107d0fc17f7b102c4
+0394b0040ff9f023dff90ff9fffbfff90fdc2023e0072ffbfff9e0072fdc1ff9e0040
+0394b0072ffea01e60142ffeaff8d0142fe19014401e60017ff8d01e6febbff8dffe8
+0394b08c00694039ffb850694f73ffb85fc600511fd380976fa76fd38faeefa76f689
+1394b01730ada05b9ff590adafe8cff59fa460589019d0aa102c7019dfa7602c7f55e
+03c4b0000000000000000000000000000000000000000000000000000000000000000
+03c4b0000000000000000000000000000000000000000000000000000000000000000
+03c4bff6a08b5f74a009508b50095009508b5f7b1fd3a07d003e8fd3a084e03e8f82f
+13c4bf96205b1f962fa4e05b1069dfa4e069dfc17f82f02c5084ef82f03e8084efd3a
+0bd4bffbfff9f0071fdc5ff9f0040fdc5ff8e0142fe19ff8e0016fe19febd00160071
+0bd4b0017ff8e01e1feb9ff8effe8feb9fe1e023bff8cff9fffbfff8cfdc4ffbf0060
+0bd4b0960fa6afd3dfaf7fa6af69ffaf702c2ff59fa47fe78f52efa4700a6f52e0187
+1bd4b0a8e02c30190fa7a02c3f571fa7afe6f0394fb810695f73ffb81fc6bf73ff96a
