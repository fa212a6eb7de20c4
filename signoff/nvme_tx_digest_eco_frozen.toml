# Written by eco/frozen_except.py from the ECO stage's summary; do not edit.
[frozen]
except = [
  "_081217_",
  "_081218_",
  "_081219_",
  "_081220_",
  "_081221_",
  "_081222_",
  "_081223_",
  "_094236_",
  "_094237_",
  "_094238_",
  "_094239_",
  "_094240_",
  "_094376_",
  "_094377_",
  "_094378_",
  "_094379_",
  "_094380_",
  "_094381_",
  "_094382_",
  "_094383_",
  "_094384_",
  "_094385_",
  "_094386_",
  "_094387_",
  "_094388_",
  "_094389_",
  "_094390_",
  "_094391_",
  "_094392_",
  "_094393_",
  "_094394_",
  "_094395_",
  "_094396_",
  "_094397_",
  "_094398_",
  "_094399_",
  "_094400_",
  "_094401_",
  "_094402_",
  "_094403_",
  "_094404_",
  "_094405_",
  "_094406_",
  "_094407_",
  "_094408_",
  "_094627_",
  "_094628_",
  "_094629_",
  "_094630_",
  "_094631_",
  "_094632_",
  "_094633_",
  "_094665_",
  "_094668_",
  "_094670_",
  "_094671_",
  "_094707_",
  "_094708_",
  "_094784_",
  "_094785_",
  "_094786_",
  "_094787_",
  "_094788_",
  "_094789_",
  "_094790_",
  "_094791_",
  "_094792_",
  "_094793_",
  "_094794_",
  "_094795_",
  "_094796_",
  "_094797_",
  "_094798_",
  "_094799_",
  "_094800_",
  "_094801_",
  "_094802_",
  "_094803_",
  "_094804_",
  "_094805_",
  "_094806_",
  "_094807_",
  "_094808_",
  "_094809_",
  "_094810_",
  "_094811_",
  "_094820_",
  "_095041_",
  "_095042_",
  "_095043_",
  "_095044_",
  "_095045_",
  "_095046_",
  "_095047_",
  "_095048_",
  "_095049_",
  "_095050_",
  "_095051_",
  "_095052_",
  "_095053_",
  "_095054_",
  "_095055_",
  "_095056_",
  "_095057_",
  "_095058_",
  "_095059_",
  "_095060_",
  "_095061_",
  "_095062_",
  "_095135_",
  "_095136_",
  "_095137_",
  "_095138_",
  "_095139_",
  "_095140_",
  "_095141_",
  "_095142_",
  "_095143_",
  "_095144_",
  "_095145_",
  "_095146_",
  "_095147_",
  "_095148_",
  "_095149_",
  "_095150_",
  "_095151_",
  "_095152_",
  "_095153_",
  "_095154_",
  "_095155_",
  "_095156_",
  "_096268_",
  "_096269_",
  "_096270_",
  "_096271_",
  "_096272_",
  "_096273_",
  "_096274_",
  "_096275_",
  "_096276_",
  "_096277_",
  "_096278_",
  "_096279_",
  "_096280_",
  "_096281_",
  "_096282_",
  "_096283_",
  "_096284_",
  "_096285_",
  "_096286_",
  "_096287_",
  "_096288_",
  "_096289_",
  "_096290_",
  "_096291_",
  "_096292_",
  "_096293_",
  "_096294_",
  "_096295_",
  "_096296_",
  "_096297_",
  "_096298_",
  "_096299_",
  "_096300_",
  "_096301_",
  "_096302_",
  "_096303_",
  "_096304_",
  "_096305_",
  "_096306_",
  "_096307_",
  "_096308_",
  "_096309_",
  "_096310_",
  "_096311_",
  "_096312_",
  "_096313_",
  "_096314_",
  "_096315_",
  "_096316_",
  "_096317_",
  "_096318_",
  "_096319_",
  "_096320_",
  "_096321_",
  "_096322_",
  "_096323_",
  "_096324_",
  "_096325_",
  "_096326_",
  "_096327_",
  "_096328_",
  "_096329_",
  "_096330_",
  "_110831_",
  "_110833_",
  "_110834_",
  "_110835_",
  "_110836_",
  "_110837_",
  "_110838_",
  "_110839_",
  "_110840_",
  "_110841_",
  "_110842_",
  "_110843_",
  "_110844_",
  "_110845_",
  "_110846_",
  "_110847_",
  "_110848_",
  "_110849_",
  "_110850_",
  "_110851_",
  "_110852_",
  "_110853_",
  "_110854_",
  "_110855_",
  "_110856_",
  "_110857_",
  "_110858_",
  "_110859_",
  "_110860_",
  "_110861_",
  "_110862_",
  "_110863_",
  "_110864_",
  "_111462_",
  "_111463_",
  "_111464_",
  "_111465_",
  "_111466_",
  "_111467_",
  "_111468_",
  "_111469_",
  "_111470_",
  "_111471_",
  "_111473_",
  "_111474_",
  "_111475_",
  "_111476_",
  "_111477_",
  "_111478_",
  "_111479_",
  "_111480_",
  "_111481_",
  "_111482_",
  "_111483_",
  "_111484_",
  "_111485_",
  "_111486_",
  "_111487_",
  "_111488_",
  "_111489_",
  "_111490_",
  "_111491_",
  "_111492_",
  "_111493_",
  "_111494_",
  "_111495_",
  "_111496_",
  "_111497_",
  "_111498_",
  "_111499_",
  "_111500_",
  "_111501_",
  "_111502_",
  "_111503_",
  "_111504_",
  "_111505_",
  "_111506_",
  "_111507_",
  "_111508_",
  "_111509_",
  "_111510_",
  "_111511_",
  "_111512_",
  "_111513_",
  "_111514_",
  "_111515_",
  "_111516_",
  "_111517_",
  "_111518_",
  "_111519_",
  "_111520_",
  "_111521_",
  "_111522_",
  "_111523_",
  "_111524_",
  "_111525_",
  "_111526_",
  "_111527_",
  "_111528_",
  "_111529_",
  "_112276_",
  "_112277_",
  "_112278_",
  "_112279_",
  "_112280_",
  "_112281_",
  "_112282_",
  "_112283_",
  "_112284_",
  "_112285_",
  "_112286_",
  "_112287_",
  "_112288_",
  "_112289_",
  "_112290_",
  "_112291_",
  "_112292_",
  "_112293_",
  "_112294_",
  "_112295_",
  "_112296_",
  "_112297_",
  "_112298_",
  "_112299_",
  "_112300_",
  "_112301_",
  "_112302_",
  "_112303_",
  "_112304_",
  "_112305_",
  "_112306_",
  "_112307_",
  "_112308_",
  "_112309_",
  "_112310_",
  "_112311_",
  "_112312_",
  "_112313_",
  "_112314_",
  "_112315_",
  "_112316_",
  "_112317_",
  "_112318_",
  "_112319_",
  "_112320_",
  "_112321_",
  "_112322_",
  "_112323_",
  "_112324_",
  "_112325_",
  "_112326_",
  "_112327_",
  "_112328_",
  "_112329_",
  "_112330_",
  "_112331_",
  "_112332_",
  "_112333_",
  "_112334_",
  "_112335_",
  "_112336_",
  "_112337_",
  "_112338_",
  "_112339_",
  "_112340_",
  "_112341_",
  "_112342_",
  "_112343_",
  "_112344_",
  "_112345_",
  "_112346_",
  "_112347_",
  "_112348_",
  "_112349_",
  "_112350_",
  "_112351_",
  "_112352_",
  "_112353_",
  "_112354_",
  "_112355_",
  "_112356_",
  "_112357_",
  "_112358_",
  "_112359_",
  "_112360_",
  "_112361_",
  "_112362_",
  "_112363_",
  "_112364_",
  "_112365_",
  "_112366_",
  "_112367_",
  "_112368_",
  "_112369_",
  "_112370_",
  "_112371_",
  "_112372_",
  "_112373_",
  "_112374_",
  "_112375_",
  "_112376_",
  "_112377_",
  "_112378_",
  "_112379_",
  "_112380_",
  "_112381_",
  "_112382_",
  "_112383_",
  "_112384_",
  "_112385_",
  "_112386_",
  "_112387_",
  "_112388_",
  "_112389_",
  "_112390_",
  "_112391_",
  "_112392_",
  "_112393_",
  "_112394_",
  "_112395_",
  "_112396_",
  "_112397_",
  "_112398_",
  "_112399_",
  "_112400_",
  "_112401_",
  "_112402_",
  "_112403_",
  "_112404_",
  "_112405_",
  "_112406_",
  "_112407_",
  "_112408_",
  "_112409_",
  "_112410_",
  "_112411_",
  "_112412_",
  "_112413_",
  "_112414_",
  "_112415_",
  "_112416_",
  "_112417_",
  "_112418_",
  "_112419_",
  "_112420_",
  "_112421_",
  "_112422_",
  "_112423_",
  "_112424_",
  "_112425_",
  "_112426_",
  "_112427_",
  "_112428_",
  "_112429_",
  "_112430_",
  "_112431_",
  "_112432_",
  "_112433_",
  "_112434_",
  "_112435_",
  "_112436_",
  "_112437_",
  "_112438_",
  "_112439_",
  "_112440_",
  "_112441_",
  "_112442_",
  "_112443_",
  "_112444_",
  "_112445_",
  "_112446_",
  "_112447_",
  "_112448_",
  "_112449_",
  "_112450_",
  "_112451_",
  "_112452_",
  "_112453_",
  "_112454_",
  "_112455_",
  "_112456_",
  "_112457_",
  "_112458_",
  "_112459_",
  "_112460_",
  "_112461_",
  "_112462_",
  "_112463_",
  "_112464_",
  "_112465_",
  "_112466_",
  "_112467_",
  "_112468_",
  "_112469_",
  "_112470_",
  "_112471_",
  "_112472_",
  "_112473_",
  "_112474_",
  "_112475_",
  "_112476_",
  "_112477_",
  "_112478_",
  "_112479_",
  "_112480_",
  "_112481_",
  "_112482_",
  "_112483_",
  "_112484_",
  "_112485_",
  "_112486_",
  "_112487_",
  "_112488_",
  "_112489_",
  "_112490_",
  "_112491_",
  "_112492_",
  "_112493_",
  "_112494_",
  "_112495_",
  "_112496_",
  "_112497_",
  "_112498_",
  "_112499_",
  "_112500_",
  "_112501_",
  "_112502_",
  "_112503_",
  "_112504_",
  "_112505_",
  "_112506_",
  "_112507_",
  "_112508_",
  "_112509_",
  "_112510_",
  "_112511_",
  "_112512_",
  "_112513_",
  "_112514_",
  "_112515_",
  "_112516_",
  "_112517_",
  "_112518_",
  "_112519_",
  "_112520_",
  "_112521_",
  "_112522_",
  "_112523_",
  "_112524_",
  "_112525_",
  "_112526_",
  "_112527_",
  "_112528_",
  "_112529_",
  "_112530_",
  "_112531_",
  "_112532_",
  "_112533_",
  "_112534_",
  "_112535_",
  "_112536_",
  "_112537_",
  "_112538_",
  "_112539_",
  "_112540_",
  "_112541_",
  "_112542_",
  "_112543_",
  "_112544_",
  "_112545_",
  "_112546_",
  "_112547_",
  "_112548_",
  "_112549_",
  "_112550_",
  "_112551_",
  "_112552_",
  "_112553_",
  "_112554_",
  "_112555_",
  "_112556_",
  "_112557_",
  "_112558_",
  "_112559_",
  "_112560_",
  "_112561_",
  "_112562_",
  "_112563_",
  "_112564_",
  "_112565_",
  "_112566_",
  "_112568_",
  "_112569_",
  "_112570_",
  "_112571_",
  "_112572_",
  "_112573_",
  "_112574_",
  "_112575_",
  "_112576_",
  "_112577_",
  "_112578_",
  "_112579_",
  "_112580_",
  "_112581_",
  "_112582_",
  "_112583_",
  "_112584_",
  "_112585_",
  "_112586_",
  "_112587_",
  "_112588_",
  "_112589_",
  "_112590_",
  "_112591_",
  "_112592_",
  "_112593_",
  "_112594_",
  "_112595_",
  "_112596_",
  "_112597_",
  "_112598_",
  "_112599_",
  "_112600_",
  "_112601_",
  "_112602_",
  "_112603_",
  "_112604_",
  "_112605_",
  "_112606_",
  "_112607_",
  "_112608_",
  "_112609_",
  "_112610_",
  "_112611_",
  "_112612_",
  "_112613_",
  "_112614_",
  "_112615_",
  "_112616_",
  "_112617_",
  "_112618_",
  "_112619_",
  "_112620_",
  "_112621_",
  "_112622_",
  "_112623_",
  "_112624_",
  "_112625_",
  "_112626_",
  "_112627_",
  "_112628_",
  "_112629_",
  "_112630_",
  "_112631_",
  "_112632_",
  "_112633_",
  "_112634_",
  "_112635_",
  "_112636_",
  "_112637_",
  "_112638_",
  "_112639_",
  "_112640_",
  "_112641_",
  "_112642_",
  "_112643_",
  "_112644_",
  "_112645_",
  "_112646_",
  "_112647_",
  "_112648_",
  "_112649_",
  "_112650_",
  "_112651_",
  "_112652_",
  "_112653_",
  "_112654_",
  "_112655_",
  "_112656_",
  "_112657_",
  "_112658_",
  "_112659_",
  "_112660_",
  "_112661_",
  "_112662_",
  "_112663_",
  "_112664_",
  "_112665_",
  "_112666_",
  "_112667_",
  "_112668_",
  "_112669_",
  "_112670_",
  "_112671_",
  "_112672_",
  "_112673_",
  "_112674_",
  "_112675_",
  "_112676_",
  "_112677_",
  "_112678_",
  "_112679_",
  "_112680_",
  "_112681_",
  "_112682_",
  "_112683_",
  "_112684_",
  "_112685_",
  "_112686_",
  "_112687_",
  "_112688_",
  "_112689_",
  "_112690_",
  "_112691_",
  "_112692_",
  "_112693_",
  "_112694_",
  "_112695_",
  "_112696_",
  "_112697_",
  "_112698_",
  "_112699_",
  "_112700_",
  "_112701_",
  "_112702_",
  "_112703_",
  "_112704_",
  "_112705_",
  "_112706_",
  "_112707_",
  "_112708_",
  "_112709_",
  "_112710_",
  "_112711_",
  "_112712_",
  "_112713_",
  "_112714_",
  "_112715_",
  "_112716_",
  "_112717_",
  "_112718_",
  "_112719_",
  "_112720_",
  "_112721_",
  "_112722_",
  "_112723_",
  "_112724_",
  "_112725_",
  "_112726_",
  "_112727_",
  "_112728_",
  "_112729_",
  "_112730_",
  "_112731_",
  "_112732_",
  "_112733_",
  "_112734_",
  "_112735_",
  "_112736_",
  "_112737_",
  "_112738_",
  "_112739_",
  "_112740_",
  "_112741_",
  "_112742_",
  "_112743_",
  "_112744_",
  "_112745_",
  "_112746_",
  "_112747_",
  "_112748_",
  "_112749_",
  "_112750_",
  "_112751_",
  "_112752_",
  "_112753_",
  "_112754_",
  "_112755_",
  "_112756_",
  "_112757_",
  "_112758_",
  "_112759_",
  "_112760_",
  "_112761_",
  "_112762_",
  "_112763_",
  "_112764_",
  "_112765_",
  "_112766_",
  "_112767_",
  "_112768_",
  "_112769_",
  "_112770_",
  "_112771_",
  "_112772_",
  "_112773_",
  "_112774_",
  "_112775_",
  "_112776_",
  "_112777_",
  "_112778_",
  "_112779_",
  "_112780_",
  "_112781_",
  "_112782_",
  "_112783_",
  "_112784_",
  "_112785_",
  "_112786_",
  "_112787_",
  "_112788_",
  "_112789_",
  "_112790_",
  "_112791_",
  "_112792_",
  "_112793_",
  "_112794_",
  "_112795_",
  "_112796_",
  "_112797_",
  "_112798_",
  "_112799_",
  "_112800_",
  "_112801_",
  "_112802_",
  "_112803_",
  "_112804_",
  "_112805_",
  "_112806_",
  "_112807_",
  "_112808_",
  "_112809_",
  "_112810_",
  "_112811_",
  "_112816_",
  "_112817_",
  "_112818_",
  "_112819_",
  "_112820_",
  "_112821_",
  "_112822_",
  "_112823_",
  "_112824_",
  "_112825_",
  "_112826_",
  "_112827_",
  "_112828_",
  "_112829_",
  "_112830_",
  "_112831_",
  "_112832_",
  "_112833_",
  "_112834_",
  "_112835_",
  "_112836_",
  "_112837_",
  "_112838_",
  "_112839_",
  "_112840_",
  "_112841_",
  "_112842_",
  "_112843_",
  "_112844_",
  "_112845_",
  "_112846_",
  "_112847_",
  "_112848_",
  "_112849_",
  "_112850_",
  "_112851_",
  "_112852_",
  "_112853_",
  "_112854_",
  "_112855_",
  "_112856_",
  "_112857_",
  "_112858_",
  "_112859_",
  "_112860_",
  "_112861_",
  "_112862_",
  "_112863_",
  "_112864_",
  "_112865_",
  "_112866_",
  "_112867_",
  "_112868_",
  "_112869_",
  "_112870_",
  "_112871_",
  "_112872_",
  "_112873_",
  "_112874_",
  "_112875_",
  "_112876_",
  "_112877_",
  "_112878_",
  "_112879_",
  "_112880_",
  "_112881_",
  "_112882_",
  "_112883_",
  "_112884_",
  "_112885_",
  "_112886_",
  "_112887_",
  "_112888_",
  "_112889_",
  "_112890_",
  "_112891_",
  "_112892_",
  "_112893_",
  "_112894_",
  "_112895_",
  "_112896_",
  "_112897_",
  "_113435_",
  "_113872_",
  "_113873_",
  "_113874_",
  "_113876_",
  "_113877_",
  "_113878_",
  "_119942_",
  "_119943_",
  "_120108_",
  "_120109_",
  "_120154_",
  "_120155_",
  "_120156_",
  "_120157_",
  "_120158_",
  "_120159_",
  "_120160_",
  "_120161_",
  "_120162_",
  "_120163_",
  "_120164_",
  "_120165_",
  "_120752_",
  "_120753_",
  "_120754_",
  "_120755_",
  "_120756_",
  "_120757_",
  "_120766_",
  "_120767_",
  "_120768_",
  "_120769_",
  "_120770_",
  "_120771_",
  "_120772_",
  "_120773_",
  "_120774_",
  "_120775_",
  "_120776_",
  "_120777_",
  "_120778_",
  "_120779_",
  "_120780_",
  "_120785_",
  "_125367_",
  "_125368_",
  "_125369_",
  "_125933_",
  "_125963_",
  "_125964_",
  "_125965_",
  "rebuffer113",
  "rebuffer114",
  "rebuffer115",
  "rebuffer116",
  "rebuffer1239",
  "rebuffer1240",
  "rebuffer1297",
  "rebuffer1310",
  "rebuffer1311",
  "rebuffer1312",
  "rebuffer1314",
  "rebuffer1325",
  "rebuffer1326",
  "rebuffer1327",
  "rebuffer1328",
  "rebuffer1329",
  "rebuffer1330",
  "rebuffer1331",
  "rebuffer1526",
  "rebuffer2355",
  "rebuffer2372",
  "rebuffer2373",
  "rebuffer2401",
  "rebuffer2403",
  "rebuffer2405",
  "rebuffer3402",
  "rebuffer3403",
  "rebuffer3404",
  "rebuffer3405",
  "rebuffer3406",
  "rebuffer3407",
  "rebuffer3408",
  "rebuffer3409",
  "rebuffer3420",
  "rebuffer3423",
  "rebuffer3424",
  "rebuffer3425",
  "rebuffer3426",
  "rebuffer3427",
  "rebuffer3428",
  "rebuffer3429",
  "rebuffer3430",
  "rebuffer3431",
  "rebuffer3432",
  "rebuffer3433",
  "rebuffer3434",
  "rebuffer3435",
  "rebuffer3436",
  "rebuffer3437",
  "rebuffer3438",
  "rebuffer3439",
  "rebuffer3440",
  "rebuffer3441",
  "rebuffer3442",
  "rebuffer3443",
  "rebuffer3444",
  "rebuffer3445",
  "rebuffer3446",
  "rebuffer3447",
  "rebuffer3448",
  "rebuffer3449",
  "rebuffer3450",
  "rebuffer3451",
  "rebuffer3452",
  "rebuffer3453",
  "rebuffer3454",
  "rebuffer3455",
  "rebuffer3456",
  "rebuffer3457",
  "rebuffer3458",
  "rebuffer3459",
  "rebuffer3460",
  "rebuffer3461",
  "rebuffer3462",
  "rebuffer3463",
  "rebuffer3464",
  "rebuffer3465",
  "rebuffer3466",
  "rebuffer3467",
  "rebuffer3468",
  "rebuffer3469",
  "rebuffer3470",
  "rebuffer3471",
  "rebuffer3472",
  "rebuffer3473",
  "rebuffer3474",
  "rebuffer3475",
  "rebuffer3476",
  "rebuffer3477",
  "rebuffer3478",
  "rebuffer3479",
  "rebuffer3480",
  "rebuffer3481",
  "rebuffer3689",
  "rebuffer3690",
  "rebuffer3692",
  "rebuffer3693",
  "rebuffer3696",
  "rebuffer3972",
  "rebuffer3980",
  "rebuffer59",
  "rebuffer6969",
  "rebuffer6970",
  "rebuffer6971",
  "rebuffer6972",
  "rebuffer6973",
  "rebuffer6974",
  "rebuffer6975",
  "rebuffer6976",
  "rebuffer6977",
  "rebuffer6978",
  "rebuffer6979",
  "rebuffer6980",
  "rebuffer6981",
  "rebuffer6982",
  "rebuffer6983",
  "rebuffer6984",
  "rebuffer6985",
  "rebuffer6986",
  "rebuffer6987",
  "rebuffer6988",
  "rebuffer6989",
  "rebuffer6990",
  "rebuffer6991",
  "rebuffer6992",
  "rebuffer6993",
  "rebuffer7323",
  "rebuffer8018",
  "rebuffer8019",
]
reason = "the ECO replaces the logic in front of the ring node's ring_link registers: these 1092 cells are the old gates of those cones and the repair buffers that fed only them, removed by the ECO stage; every other cell keeps its place"
