# Base layers of release 1.3: every DEF statement of the routed database, hashed by section and
# in buckets by name. Written by scripts/fingerprint.py from the final DEF of the release 1.3 build
# (clean clone of fd0f5d5, make all NUM_CORES=8), which make checks the rebuilt base against.
section BLOCKAGES 2 c8009d3226a739c724ab385f2f1f75786fc7384477e2707867a8a431c7bc8344
bucket BLOCKAGES 15 2 29be20bd28308a407de22f27edd5da00ee31d550a2cd41529b9834d9181e68b3
section COMPONENTS 160599 32b568c0aba7c59e4d0586b6eb53ca05c0225e399d50f7ac2b7caf0d2d6c61ed
bucket COMPONENTS 00 2418 9cc1034aeb9c08d4f28a692d403b35cdd3c7d97de58a8ae61ca6ccb80797d253
bucket COMPONENTS 01 2636 ffdd38a41aa7de7d8088e5eaff26649a3672ca2834a43dd4189371c755277ab6
bucket COMPONENTS 02 2435 87417bc98ac117dbd38515fabcdb36a223a37080f02588a0af04b6021f8d1b7c
bucket COMPONENTS 03 2456 00e1dc10465e0105e4dceca9442ca1dc5f2f1c880f16d13a38e44e18d9ec5403
bucket COMPONENTS 04 2471 2de1b4f17b2fa5b5c3aed077b3ca5fe1c787243a7ddbcd81ae4b4042e859df90
bucket COMPONENTS 05 2430 556e31a7ac4b73d8af460c8283d5b41c2e4f27a16af2671d072d2dbb45ac50ff
bucket COMPONENTS 06 2639 c8713f3572293309799bda5bb390dc41fd505f18b79723e2a79e02bab5b7e23f
bucket COMPONENTS 07 2538 d326c416ad75193f9bbcfd2c28c0acf3288c32fc837ccd9ce6b6ccce700535de
bucket COMPONENTS 08 2480 4d49a55c867f81c100dd572169909b5158e55fd25b171c93ef3c6c8acd6dbe64
bucket COMPONENTS 09 2501 e86fbe710634f7125661f3453a035837ca5fd757a5c55fd13b765c920698ac68
bucket COMPONENTS 10 2544 ced964df815a6a0ffff17f11f3bf13540a2b5a613968e31cfa57d97eb8cd7536
bucket COMPONENTS 11 2556 f1b46f8101524fc558c3800d0da8561d5b14dac5d6feef4d7d220c2eb18e6bf9
bucket COMPONENTS 12 2542 25b8f7b65d8638cea3d0b1ceac31a32b095987f4f652961cddd037fb91afeb52
bucket COMPONENTS 13 2531 9a61a93b013e5075fd423711bf42d718ae75fa9213fc06c53f1a1550bbc34c3b
bucket COMPONENTS 14 2406 11ec9bcffbe74a2d1b26d2d98e8d79dde986a4ad313ca8ab0be6ce46129f554f
bucket COMPONENTS 15 2554 1e19eaac4d20f6750584078d1b2aa76c1f3324f4cc17e7e773eb06685fd13564
bucket COMPONENTS 16 2553 a4d457854f7bd013a9bc8aa5da949ac4f2c5e68aa67c0de173b9fb77a59df717
bucket COMPONENTS 17 2520 46a8072d57aa5126f98f198a54d3482a6cf875476120d8ae93d2077b17eda634
bucket COMPONENTS 18 2507 a2fec40c906444baa4e4520b7fbf57cfde3a5ec4c7b2c42332115c723fcfb577
bucket COMPONENTS 19 2540 7559b1c8ea12556f0810b0184fcc046f091698e6b7c508c13a3d844e0dd62554
bucket COMPONENTS 20 2545 58cc5460f2e4ef5d26d0f4e3e700235153c800e1e602a70926e2d1011fce60b4
bucket COMPONENTS 21 2557 c2957966ceab3484421e9d65c5b7487347d47313a544b1c9f046be344a4b15f0
bucket COMPONENTS 22 2491 ce013cd93d73177004b280bc8e490f279227945fac7e98b2a3af594545af714e
bucket COMPONENTS 23 2483 6714cd48815f47a5b9907b6ef12ef0821132397049dc74a4d9f03778f0bbeda5
bucket COMPONENTS 24 2540 625e9f0186a1db4957415e6ee914d33f43f930310039a44536b8ce5c13124068
bucket COMPONENTS 25 2477 49d1c0382d0cf6c3ba4ad4d3fceb466b29a457f01f601f748505e1f3b0287045
bucket COMPONENTS 26 2510 18985fd25d2f9e9237cc3ecba1bc404cb49830bb16d4855664ce40df700d9080
bucket COMPONENTS 27 2528 0606c281660615d0d47dcdee46e45b6c90ca8da757e62575aa8254269d1e3039
bucket COMPONENTS 28 2472 fe2643a64b68d6f88bdd9d393165dbb37a840a214dd68d0581adaa43cde15466
bucket COMPONENTS 29 2606 00cc8409e518cdbff957a32d0217d2250d38679c3ea1dcbd408d4131d032a199
bucket COMPONENTS 30 2631 d701965494496f9db07fa25672a21892d4a2c78606773447e7b9c2fc7f93cd78
bucket COMPONENTS 31 2554 e407ce09e7477811594bfe9345806184bc3de0c3948506540dae9bdf5e0f5c63
bucket COMPONENTS 32 2518 bd8e80c8e5851ac80fdd28243862a37cea94087774474a336b5523840a6b42f7
bucket COMPONENTS 33 2480 40eae06f9795d0f8f3318263e8da13bb144f3b76494d930354be37ed026e3801
bucket COMPONENTS 34 2425 1046b53cdb8f20b91dbf4ac5b7d9499020e820104aef43b394f3ec89a96bd58c
bucket COMPONENTS 35 2575 e7731fc835a94f73537b7ce289b9b9f28c8bcfa82e94843fdb4a99f388aa5219
bucket COMPONENTS 36 2535 f5858c176efbde97b1c3d5c065b0eb72aad064e5e1d410bbcd834678698f3ba4
bucket COMPONENTS 37 2544 15a98b1d3ddf8024df82cf4133751fee7a385012e795c192aa06e9de2cc7e807
bucket COMPONENTS 38 2481 a2b557da23e50caf79cab11cfbbbefe54a7e9daa256b8fa9bc71f8da2bcdea45
bucket COMPONENTS 39 2552 6e69b2c86f48873f778ca97ef595086f955ada38d859ae57f9cae714560dff57
bucket COMPONENTS 40 2558 7be7787fea4e53873b6b72c75ac8b27133266f7028a0080508cf61f82b434ea6
bucket COMPONENTS 41 2447 e6bb9e4ad00a49d7d6a7f93ab18b31db1b9c49be8afeedd692ebc2baee040609
bucket COMPONENTS 42 2514 78d61d1e9832415852e63b44c07811675a3a4e8af8c7c9ff134afd733ae727ad
bucket COMPONENTS 43 2455 2acf4ae46b3ca6365900a3ce54e598bd6610bc70d541b54bca9873e0d716d748
bucket COMPONENTS 44 2466 18b97ff2476d527896b3ebea2fcd98135079302320c4d62857e2b7c0cfba809b
bucket COMPONENTS 45 2435 9ad049c96ffb952324c3ce54ecd5f2a3e9c7f86013ab4dd694718a43f1e1805c
bucket COMPONENTS 46 2438 984b5a688cff34410405b866e68537b9244cf49106fa08aaac20e2cc13b99884
bucket COMPONENTS 47 2500 2b4d62151c7211493b40360c291dbac2d5167ffd0e0750655506666982677409
bucket COMPONENTS 48 2409 532b8fb28d49d01fe334ed71b96f0ce36f1304babdf003200e0ff2f2c3e6daba
bucket COMPONENTS 49 2551 98afed8d50ad5cfc5cf4f5a66e3b347fa1bf68fac7a755c322a78a8158f0b839
bucket COMPONENTS 50 2431 54ded614cb89185112ad0e1605c79960f4920d304d88e6632a111ae80db684c8
bucket COMPONENTS 51 2575 403ab6cee3cf76c2375cc3d9e9fdf4f0d53d6bef5747eb0a3a5d25344eff3dd2
bucket COMPONENTS 52 2414 1aa9abad6af185fb75d20a17f80a634e7bab60408249be6b53367bc4843b5411
bucket COMPONENTS 53 2577 eaddd544cd17bb464929cfd507d62aac26a87eae86b192c1506a0a2e9b14fa39
bucket COMPONENTS 54 2496 3d5a8dc96086071eab757d550a2aafdf7ac0128b203c5c6d652181077f0fe703
bucket COMPONENTS 55 2408 59f7d3afe5fb7dd40bb2b513b146b34ed37556614fcd4d7bccaa277c110903f3
bucket COMPONENTS 56 2470 62b5557956a4f0d6f664b792dc0a1e67d6e3ebec139b1e13cd3ef8a4ab926a04
bucket COMPONENTS 57 2502 9d919726b07231714b9dd4bbd4370911cbcd11d50e6cefe280544d6ea6394b9e
bucket COMPONENTS 58 2509 52b5f9649e26a5141314e266f946e9b5966ab1bacc759f21b50338f2cc2ce6fc
bucket COMPONENTS 59 2611 fc4d09b80bf1e627a022ccb00b12f86c3766758e14fd57043d0a9591413ca443
bucket COMPONENTS 60 2533 83bfc7f94e0d9e2bcca02e7b102782aa4b00ce538368a232430481474eb1ac94
bucket COMPONENTS 61 2497 f40dde937fd3d1934162037f8aa8b5e0dbc04fb8c6d428ea30bb0061ebaa831f
bucket COMPONENTS 62 2484 2a4b1d2af080dcc32304689d63126a785490008adb5b68dced07d8d998924d6f
bucket COMPONENTS 63 2558 30f0f6ac2ed2860f2164fe56fad97ce33f0efa28c086fb96601ff79dd352e69e
section HEADER 657 74f2151cc4db5560218048ecfcafeb12f34f7c4208331ddcb93b53e68e311a0b
bucket HEADER 10 1 20095f55fcc18c0dc0cbfb2dce1a9f32e11ab21f3e37d95096f5fb6734f0fdba
bucket HEADER 15 14 aade4a15bada1a7d1f128ad9bd27f74c2dc97941d05a47ca0a7b14c91126850c
bucket HEADER 16 1 645c919000ecda13c5fd8fc2ab59018aca2a70a83fedd471ec0e4d6f9320be34
bucket HEADER 17 1 9629f3a924e0597e85efe4735335b69c42443e84cd3d75b293691a1ed6574223
bucket HEADER 32 1 638a985a194518ce2f66f3066c36ebb378c07a587ce53538cd2debd6c63d7b1e
bucket HEADER 38 1 5f66d3d7968f99fdb68245e1e09823827ab3cc01646637d0a79b11582894719f
bucket HEADER 39 635 20c947a30bfdfee1da654a61622714723bc2097911b6580902a35aaa719c0c55
bucket HEADER 42 2 697d798839d5145f18b37232f5a71768d00743b940014b2e57721d189a88528f
bucket HEADER 52 1 35a1a249a4f2eab11a0c5aae8fea0f0201ead8df4c37978c8bcdd2c0933480d4
section NETS 55715 008b1bdba037cbc7ff28677f87fdd9905c819519f7f71611fa4a99fe870ca328
bucket NETS 00 866 b681e9a8565d4f044c190951d435b9e16aec2a350b1805c6f79cab008e0f2dd6
bucket NETS 01 850 4dfb52716a9176b0772d5abbb012bbd9450785cc7d9aa3bf8edc1d3b95913cad
bucket NETS 02 863 ce09108c2e4dff92c2801c81ccb2eea776edacf14d9994b300d0d3174200ef20
bucket NETS 03 866 56f11ad57dc0809b18f3166581846945f1ec7a6d1cc51966080bdbd50a9d6a59
bucket NETS 04 829 52ab76cf519c6e1eb788c653ddd41e581acc182cf21dbc6234ff3060a8bae7f4
bucket NETS 05 823 c72f43f0ed8d259d59d772e068f5fe0a9fc12c69a22c69d72fb7dca499f8e0b0
bucket NETS 06 889 a506c82d04a5ac887589f6d8b65a9f26ecf73b6b148602681a5e451fd4b0019d
bucket NETS 07 922 4e3c8d9332ab457e658b96cdf3c283452b4758991cf72fe1646980b943f20050
bucket NETS 08 912 685c0f7a7224475c4bf6b1b2b53020a34881c41a76caf65cd1509d77e5dfd030
bucket NETS 09 875 c4b4c340e71f7646eefb905e335e550342a2abb575b11fdfee1f64721c112f32
bucket NETS 10 809 81aafec55939a4f76cc863663f27c60d422adbd18fcb3f694ec3c8cc82dcaf65
bucket NETS 11 892 789f595d5bbe4a482dc5406235511810592a95e744baea89f174d08433497396
bucket NETS 12 823 59ec4f0f0a20ac65221fa370a617808db630a0bdf0318002d5df508d22d25bc1
bucket NETS 13 916 4d0df633e204c0b34563d008280883fb6173b63b5f7708c16840328b26e35c93
bucket NETS 14 862 38f11324034f9e1f627d7bd6c70a14ab555b5f994a61b18f52095cfe22976c06
bucket NETS 15 936 e69ca0524e5e6e43770409a31e10b9a156430987f9cfe2319b2a48a71c7e170c
bucket NETS 16 883 7dd265ba87d81bdd1387656cf93c69e9720ec0184c8dfec1af147d6fbf9b6536
bucket NETS 17 860 299733c21508b63ed09acd09d7ffad806ef42da97087325074e2d3aba878245d
bucket NETS 18 853 7b87c28873b4e3073f3e3071bee006d746173ead122bb3d47c806df1d4105416
bucket NETS 19 877 459b05c385065aaca7d4bc06f8ce50d9d8573b5ae59ae4d2e25f51284b54c4fa
bucket NETS 20 901 87b01c8ee3f555a9dd811699b28f31558f4fe5ccf75de334b02ffad8d94d59d8
bucket NETS 21 819 9f0b34bddf40169c75c35c40a60bc86bd6430f8778ca743e8ec89cc3af328d6b
bucket NETS 22 864 370fb1a300fa2bbb9ffeff68b4d73f791725b08322d11fe6477df44219de8b07
bucket NETS 23 884 ef5fba8707abea9fe430c7f9b3c83745e7ba4028a29ee7766112178e663da605
bucket NETS 24 897 b70ef0e1d8249022ebb7f642f0bec67cbbad3c961028555ae5cf61b0c25b0af9
bucket NETS 25 875 97acbc71a3e4b6cd4bac41bf70267974838134be9a9bb0dd558a4d825b5e7a29
bucket NETS 26 896 215f68c2b6544ee73bd5bd4ab6d5dbf05de05ea997deb26351c86820d940dbf9
bucket NETS 27 872 da23b1a38da3e9f99ad88b7b7011c9586ae0ba9cd7a873dc232db19dfa2092d2
bucket NETS 28 864 e4c7c3dfba919106f8fb7a5a7cb07076374221ee2ea9de6d9f8ed0acf1fdec54
bucket NETS 29 871 d48a8a36b5f4c0e862cf2c832a1d698b7de0cf9156c4c5923cf62b3730605809
bucket NETS 30 869 97a0113417aceb9b6079b6e4979ac9108229c34290d2a7f76fd1407f9f2197da
bucket NETS 31 863 89152df5b882f21206169484c25ad46d81618b241285fa1f1c7d8418cdc4dffb
bucket NETS 32 826 e7501b250832a37dd02846853e0306eff28ccc339a7379adb27705e187ec0ff2
bucket NETS 33 871 3c2a56825aedb63db675c381bca1977f0b4a1c049eac8a2a1a043809d33559ac
bucket NETS 34 873 1e82fcdaa4dff14d6818c17ababa250b9f1909a42d8facb7fe27b5add60c80ba
bucket NETS 35 937 b4951082f407f57ab8a920173d993838a6bbd3dc514fe648c13c5ea93f0f8402
bucket NETS 36 852 8fbe71b3455d5508de2753db365a18b6166d4280656a1e88a6beae3ae96959db
bucket NETS 37 812 5a433b8d7c99b433f7b7e7ae4495d198cafb660819c7735ddbd2a6d6514bcca3
bucket NETS 38 904 8811a81d85693efb3ba304c651a8756146ebfa924f2a220f4a0eaf38dca284fb
bucket NETS 39 836 0821d421ef1453afbc46c8562c73f4ea7aa309d2a736a6037950f2ea5bb61b89
bucket NETS 40 902 1c30ffeb1c4e6b409ab8558d6ce7a3aa83438e80c2ee85c8e3bc5b2721fd2649
bucket NETS 41 841 c546159b4d1ba45292f4c8a7d73f37c6d2b18242ee74f193d59991b52d582dd4
bucket NETS 42 874 3ae4e12a530d741d9f12c93e66660361053e944b7b822e5b9d22b173221f9baa
bucket NETS 43 879 71e66ba2fbbf2eba1c224cee86c8f64163ccd8c11b85ca70fb6110475e3d5098
bucket NETS 44 889 1a0302bd78175749469c88b5eea89b18917c30a772e3f0081d2f880f6acb432b
bucket NETS 45 811 292023c9d0d5aee58be8837f1871192d657123c4802c5a63d844bde66639d794
bucket NETS 46 886 5b41918c1428a5ca8c46501a91fb29467c7af3556cc08dbce125bd5054502287
bucket NETS 47 869 07e3799b3d3a71d7963a48dd23c4b9875038e4903a2d50cba30ab0b9a8d8acaa
bucket NETS 48 907 83b50bcf2cba5d63208b2a3b4f17d963dc1265bd10f3fe7ae89c9cc05c82e774
bucket NETS 49 929 465a48384aa0eeb48e5b033a6e1bb86c917c8d2b0f78d71ae957caba02583182
bucket NETS 50 827 0a749c6dad28a7cd99ad80ba6e8fa5b14e9b8b9b21eabf1d7ebd655bc64e3cc6
bucket NETS 51 885 c14f805bdcde37cf696c131acb54f9c4874d21a3d0aa8d6b6ba81852cb8f03f1
bucket NETS 52 878 0588acb2061f66520f1590c3cff64d819965101a6cb2f2eeba1249f91d890f3d
bucket NETS 53 849 283f88592770893cdc613af0c3624284f55105ba51fd02fe6a7be45daf566d41
bucket NETS 54 799 106c24781078edf7958f388f673dd8b43ae94449bd2dd73a53eadd564aa1b791
bucket NETS 55 901 cc3444dfeeac76798ead1ac3588c51499770a3cf30904287e3cbb8de715cd0fd
bucket NETS 56 845 718becf71b41426a69a5e9c8392eabce2c26b71e1f112bbd33714f5d67c9e0e0
bucket NETS 57 869 c2e077f5687f25078f61ebb19ae2a747dcea0e4e1609f44055b03c4a4d059965
bucket NETS 58 880 a0ca95f0f624b221d08dcd410abfe285e192b88d0f04ba59fd95123b8e40a300
bucket NETS 59 886 c5c3beef133a84b9034fc4556bb458d6fa398897c00c3bd6b333a134e41ca0b4
bucket NETS 60 915 6b5ee48d1c3e8b09c437a344987ef514f8ee63d6480e6b8329c51d7c73fab2b1
bucket NETS 61 899 30a8770ac36f5a694bb76a56aa76ccf93749de2207adaf73106879aafd1cc2f9
bucket NETS 62 853 696895f37e6f90f24a98ebda81db21315242b3d1444140cc80fc25f499b67bf6
bucket NETS 63 850 bbaa69cd5be6ee1e4b32abfadc9fea1c49564576e7a0770111eea9216b25ae18
section NONDEFAULTRULES 81 a7299f3e76414449b404d3968f99aeae079c4f34f95a22c076d955e1ed7b4a4d
bucket NONDEFAULTRULES 00 3 08980b370e762cd9008766bdda08b67e875d3b07666cfc7983a5b0f65c6bc5ec
bucket NONDEFAULTRULES 01 1 0bf2d2ee3e6605d836cf8f2aaae9c00767f0f78be88b025a10d6489868425452
bucket NONDEFAULTRULES 02 2 2bb1a2a2899e65de8217cb4bc7c0c5e8cf22e5dd8ac526723e0e7d6b474a144e
bucket NONDEFAULTRULES 03 3 97631327bbad064e107e36ee8914fb760829e42f53f5d3f9c6cee2296a440095
bucket NONDEFAULTRULES 04 3 a95c4e65c7ee10432d4d728aa561c6299941a7ed4d8a1837033e964f080e9e1f
bucket NONDEFAULTRULES 05 1 202f44dcf18674a89b19a5cad382447a5cb3fcc6c1eda15cd26b10d29801a72f
bucket NONDEFAULTRULES 06 2 ca2a21283e849f8e7e79569654fcd3d6fbb771326d869d7bf0ad93002d4bc8d4
bucket NONDEFAULTRULES 07 3 c29e08e937d4878ba0e6354cd04eb495b85307e0ef795e944ea0ce34013a9d84
bucket NONDEFAULTRULES 08 2 a73921569f5e08f65a065078eadf5dc004fab99fe466971628d0d5c5777d0dfa
bucket NONDEFAULTRULES 09 2 f6a8c6cd163351ef76987b50a28944918ea1bfa985fe502a2eef3af021938552
bucket NONDEFAULTRULES 11 1 3e91dc1e3792fbf9989142343416ca6a6028d08d1178066014e8abd7e8026467
bucket NONDEFAULTRULES 12 2 cd92221c0c0ca23802ebbbf4b4fdf793abfe458b2b847d9d876a2f9d66718d34
bucket NONDEFAULTRULES 13 2 ede93b3ab926d51cdcc05dce26ef3edd9490f8ac3293ca7584c39615afaaa41e
bucket NONDEFAULTRULES 15 1 f426ff84475db06a64b2ab39f36bab1bbc1160758d386dcbdbabc9211d65f68e
bucket NONDEFAULTRULES 16 1 f2b7b884de1387829ac7ce08f1ff7e17f746a2c6c0784c66d5a43bb052a628ff
bucket NONDEFAULTRULES 17 1 f95ca35191db144b550d4a921ff790f20b37fc23ae086bc920ccddecb3544429
bucket NONDEFAULTRULES 20 2 338ba6444261803ac1570eacd4bb719f1f92e59332993219de7837e44a7b5600
bucket NONDEFAULTRULES 21 1 6c409410a003687416fda146427d380a609ad345a597d88415533c7266bc35cb
bucket NONDEFAULTRULES 22 2 b7afc1bf90d8f49109ec45b08b179260650e27c2d12b3b2dc98300b68d754836
bucket NONDEFAULTRULES 25 2 7803c09f684d6495564c9292f25fa317dd9063475a255e8bfb440e09c15d3ef3
bucket NONDEFAULTRULES 26 2 6696b98e957ab2d380d80f90b91610983e2fdf300e3c003d455dc10ea264212f
bucket NONDEFAULTRULES 27 2 f8a683e58f3dd80b956a24f74c9f62bdd3e012e04b1d2089f45b67bc0a26e5f1
bucket NONDEFAULTRULES 28 1 8c24bd2feecfb0c709c6331f0aa56493e9db497ea56a44fd64070bce2baaa36c
bucket NONDEFAULTRULES 31 2 8bfcb0574cea0a3bec1bd3a37ae97b4f9876c92ee3f504a0cfa23accbf5b56ae
bucket NONDEFAULTRULES 33 2 46eb38551228044d4744391f7b10de4bd82c8ffd0c9851761b7dbf90e86bc852
bucket NONDEFAULTRULES 36 3 e03abf53efdad8a284cb4dbc7e533b0d937d31885aa30ac275a8ce189b924257
bucket NONDEFAULTRULES 38 1 a22f8acee219ee7a8a81f6a80a33a6f12a757e8f30b0cc5480e83dace97bde59
bucket NONDEFAULTRULES 39 2 1b5d982c9efc0a7877bc67ab22fc4b2cdbdf758793bfa3f43b143ff8f6d080e1
bucket NONDEFAULTRULES 40 1 66d554b0798107b4d3a495ceda2b65803be579ad1d9f30051cc3ab73d87a2e0e
bucket NONDEFAULTRULES 44 2 4d4bad4d3f1f85d36cbfe59aa2a914f5be6161fa7467846df9a412a7b6cc3eb0
bucket NONDEFAULTRULES 45 3 2faf3882caf7eb815b030a2bbbcc6550b3afccec3adefa533a0de561bf6b9bf3
bucket NONDEFAULTRULES 46 1 d2d4b92f0299216391534cc0f59cf10bb82d78fc2461e64aeba192c0a454e7a8
bucket NONDEFAULTRULES 47 1 a8ebdf694f8eea36e516eb9571c35b6358399a96e5ca77e75e2b9329b33847ba
bucket NONDEFAULTRULES 49 2 b959c55a5ac244f67a111d3a0b7f64ac34fff4d13b13af120dd2f6a4e66cbb55
bucket NONDEFAULTRULES 51 2 505a5787d661167a656a294c6ffd60e6a77a7b78a219cf4dfddf939b9b11f5cf
bucket NONDEFAULTRULES 53 2 94f1fccd65e3cd208ffd72fa1914d2b59649b880fbede2ffefa1b7012d0cacfc
bucket NONDEFAULTRULES 54 4 23d28f25453754aa57e686f141ac78dfa666f632e5eb98ccd36e3b6015854f71
bucket NONDEFAULTRULES 56 1 35bb38ee5b73bd67dd766f83d41b80df14e7d1930fbda1daf72e9606a3ff9f58
bucket NONDEFAULTRULES 57 3 751075b4225917f2e41c1b5c84ccf75a9f6d016ab4efc6edfcc13c7aabcdca6d
bucket NONDEFAULTRULES 59 1 3e65aeef6f3a22b79c6a1e7b97ea4614f47841c5d05ee4aef2219ab948105dfb
bucket NONDEFAULTRULES 61 2 9de8b9a3b93454bc84934b4517c82a9c70e2cc78d4551ba3f9763f03e84d4b80
bucket NONDEFAULTRULES 62 3 1266884719fb318eddb9039adda5ea7c698449f4e9f451e3c1f814a8b3c2dd18
bucket NONDEFAULTRULES 63 1 98e2ba3568dc795dbd070005332f44cbb1be5ac4ad8dc4e179f58055ee03bab0
section PINS 223 614af36c9228a897a8c3365cf6c91d5806def900261c4da43de9b4320d10c65f
bucket PINS 00 2 9f43f8cbc51e6184d81d3e8bf8cd895ef67464da495735dee11f88d3e7e13461
bucket PINS 01 3 101910d797ab84db1d50ce9f311e13fc4f0cc5fe1b2bc77b2590aa23aa84d328
bucket PINS 02 5 87dbc7bf9a34e9f9ad5f05c36e0a79674a8faaa42e8a39270992b980f11900a0
bucket PINS 03 5 887aa763b640d6a431e194258f6ba9dc020b87a0e1a7063fecec9351997ead60
bucket PINS 04 3 1f92cdbfb1ae63f8dc8746a9f70b2b42f5d14eff68749483d2bd4855579df0dc
bucket PINS 05 6 4591c05b309184e97bc6fc2b080bc0d803771e12d4b3cf06081bb792a53b7d1d
bucket PINS 06 7 8f0f6a564b4d05935c1eb91fdca525c7eb5482ba66b627add1e4cb4ca72d9288
bucket PINS 07 2 552b200600368b90635a4caaf13f67ebb7c57c37958d6bf9a997b24c8f14f18c
bucket PINS 08 4 1ccbf9373d631357507880c7f7ecba09982d8f783b59a7763e69c33930efcf61
bucket PINS 09 3 57bf98051d2d9336eac00a1b238d20181c3e2b2e3c6485ba651a1992e2aae666
bucket PINS 10 1 a012836e89c8eee8cf323fc3450df770b05cb0a6e990ad86fe49bf23b5eeda64
bucket PINS 11 6 60c7e8def84f0320c49ba4f9550861ab77eca4d2ddb2696e7a7169b0f5c23175
bucket PINS 12 6 6064a0279845bb701bb9f9de5af48c9406632a129ec5d05f0749a5ed16274567
bucket PINS 13 8 9d5ff73a580112137a5f9be88632a82d6c5e165ed0ffd9edc2b2bceef811ef97
bucket PINS 14 7 77108a5c8df83990f0b1209465184739f371d4946d53475608a639cf4c1eb898
bucket PINS 15 1 02113ab7f6d450c20b04f67c6c9fe2e242f8243ed82c1a9139b164c27ca349a3
bucket PINS 16 8 1e7796c6ce6e4ba809182f6440a8ab21fc9b57181f3422e0fffedb5ba5df5feb
bucket PINS 17 3 a16b8c593536edd9edff5358b8e187220cfad0e6e9170e3ec369a0f1fa88959c
bucket PINS 18 2 73d93db351306c406714657999fc819ceb30bc39546b234c17e9999e4de320f2
bucket PINS 19 3 1645673e457f1ea11bfc90c36d4280ee3a35b2f792e56909d4f84001ec2eb591
bucket PINS 20 5 0307d68c3c004e9acd0e49869c22ecd2dd70e4e2c406fe7c653735ec46ffae48
bucket PINS 21 3 4658ac57ee918131e2287c77faa8266b60c407a7dfe5c7317a75b4503c597fef
bucket PINS 23 2 b12d13732ee43a593217db33fc9e9e98617d496d500b78fbcad58ee1db3c9b71
bucket PINS 24 7 cd060891887cb8e5a63845d116ef2cf71e75df7df7a09d69e6662e7900912271
bucket PINS 25 3 9e5027cf4685915c584a60e20fb5c526fcda8b4c1a0cd2660d0e5ab9d236da71
bucket PINS 26 2 25297a9046507b39f1a534d191ef5e04e83cfb535f5d1f568c3a13eb0350c326
bucket PINS 27 5 28275ed99e2f720bb82e1100893dc7b59ddb1b5321fb7173aaa80ad129a87363
bucket PINS 28 6 17b100c32cf3e66a1c2c1fc00715e7047f0a9e265fc64cf621e8d4c8ff65569b
bucket PINS 29 6 8dbcfc00bd2419328985c7fd6654c743d0a9f85ca36c56fb08968825a422aeb2
bucket PINS 30 4 aab2c386e652d053d1a05882f60b6315f69e5718ba45f9b10a3d35116fafc188
bucket PINS 31 3 6e2c8b107b180c03f0330d7c2fbfa7de92286476c1b553a2c01ec189cdb82ee1
bucket PINS 32 2 778453a43c3bbd232fb543e7e9a2092cbfa90db7d879cf46c681fbf76ac4c80c
bucket PINS 34 5 6ae350aaf9723aad51e1f040c261f11f6e9b79c436a0deb6dbd14258fece71e0
bucket PINS 35 8 12b28138c1267f12f6638b48bba16b4685a8063a9dea9bcc980bff463cfa40f7
bucket PINS 37 2 6ec863190794e963d34a692a68a890c36e0abc7ba19d42b4bf94266c3e0ab81a
bucket PINS 38 4 3dacbf3a6e51e08d14f5f78f99324e6d9f01351278aaef035423877e24057811
bucket PINS 39 2 8f7598f1f843e0aded156cf58d487c8f76fcff4feeb3fdf63b1617c31689de83
bucket PINS 40 2 40ca9727d50f0d7921fa6488b14bd3f7fc8bd347830237d14059278056c3f635
bucket PINS 41 6 a18ce101f64014371f6e364bfad14f8e8609180ab98e3fa53512deb755fe161c
bucket PINS 42 2 e777b6fbc66802d73367b890894fe71f0c0c7b2804fafaf60f3c2df197c57ea5
bucket PINS 43 1 a53337c5b139b21595ed3654dd99eb0a4c157901fb8698fb89a03406d81fd326
bucket PINS 44 1 18b8e26c62cd2d594ac3b05b03f7589b598fa67a7cb64ea1bbbdfc2ed87492b7
bucket PINS 45 2 2b1112dc2747f4a49e5cfcddbb7f52c6213cbd5b72cdd1e2ebe1a5ed21380dcb
bucket PINS 46 3 3132650110e72b80ca6b1bd747fdbc6679ec3cb9d4b77fcac0ca80e45e90c1bd
bucket PINS 47 2 9c3efd06922cd88dd052e2bf16e4759b5f0b4c733b2617c6f334e0f766ffd6fe
bucket PINS 48 3 629f7e45118160a2efe0ecc43b40f4c7b389d21bf0b04dbe0d6d0ebc9acb1d0f
bucket PINS 49 3 a314d827ddd09a28a5e19b87c19a002827ae075dacc4137ced0fb84c2ded7d4f
bucket PINS 50 4 fd55e3bdbff79ec4dd4ea86271db0416fb3e153ccf66559d802c6ae38d3b56c7
bucket PINS 51 3 a2919bb9820f872ab2108bb4c67683393a12b01bb5136bcb8ee5e33b06bbc091
bucket PINS 52 6 e768fc31f79198c6bd2c7462a8312c897c3ae1976b9962e599c447d5ca3753a8
bucket PINS 53 1 85e53299febd2e180df4f3f165b2f0f74d41e012705d00a67e22b88cd455aaa2
bucket PINS 54 1 85a308e035b6333981fea54757951ced429864d3bf9c71205fc5361eea9654ed
bucket PINS 55 6 bb46fceccbd65e9a6cd698debd08acfc6e321949a2aa9391662e2ec95baa3305
bucket PINS 56 4 473168a18c09a2939f97e2a71dcbcca05992d9cb06883cd2487350f872b25857
bucket PINS 57 2 bec422487f972744017c4529a59cefcd5711b37d1f249c4a040c555da3ef1c20
bucket PINS 58 3 7e08d52163016d390e03ca87d2bc8d977f426d2566ab08be573e0091942e7cd3
bucket PINS 59 4 47ae6a2ae67f192f89db908e76dee7b25320f9872c23aa52d7bfb3c4b2fe956d
bucket PINS 61 4 215ed2bdbe536528b8ed38e1a445ffabeefa8932ee3419a88d83bc455e74962d
bucket PINS 62 4 8bd9cd56c7afddf34aea8d695937c8902a38792bd382b8075de877965fd357cf
bucket PINS 63 2 337077985a2bf5afe8cddcfbcb5403fd2fc4c673c4c0912093559b66c52ced8e
section SPECIALNETS 2 38de62e356a10e140eeb0df4cfac9681493320e3cc782fb1562dd8fbdae86f04
bucket SPECIALNETS 28 1 65e1a11265e0e8ce7ff710b2898b2c48134d76dcfc72df9fccf8c75d931854c3
bucket SPECIALNETS 55 1 8b90dcb79ba7700715fc28ba7cc6207bdb7105f29c2789c2284a067efcf21d39
section VIAS 9 c0938999b1ee1ef3e63ff5993c08f861913b2c1049787413e1b2f7053d702fea
bucket VIAS 01 2 802dbd0a820b2b41e00bd7acae923bbbfabd56fe8777400cd75ff29abd4c014f
bucket VIAS 06 1 256fe4fc215f1ef20af0ba116b6dc447446678b923835cdc5aaed0aedc5bd3b8
bucket VIAS 19 1 580ce13bec37ed3be022f12b92871c69f8ede1cd58b2a553437f4fb59bc3dc2d
bucket VIAS 21 1 3a371adc57373c2291761a2c4a0788dcd93e4587140daebcf29248f071794398
bucket VIAS 23 1 f5437a26342faf36db4020bb8a6b4d4bfee55923e345221d62f5f74a41fbc716
bucket VIAS 29 1 a4743e3be55ae2c4c37f53008554c1377c073a44ea29fde37f41d0d64e6f05e4
bucket VIAS 38 1 446edd4e309a2df17957c617c3f41bb2a860f71b49507af69c75fd68a8204a54
bucket VIAS 54 1 93c280fbe50c137decfff4967156e723548d5359ab99ae7e3edc55a39b1c3767
