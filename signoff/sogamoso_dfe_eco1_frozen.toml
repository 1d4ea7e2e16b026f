# Written by flow/scripts/eco_netlist.py for eco1 from the release's netlists and the
# patched RTL's synthesis. Do not edit: make the ECO's netlist step again.
[frozen]
start = "build/flow/results/asap7/sogamoso_dfe/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    "_092185_",
    "_092186_",
    "_092188_",
    "_092190_",
    "_092192_",
    "_092194_",
    "_092196_",
    "_092198_",
    "_092200_",
    "_092765_",
    "_092766_",
    "_092770_",
    "_092771_",
    "_092772_",
    "_092773_",
    "_092774_",
    "_092775_",
    "_092776_",
    "_092777_",
    "_092779_",
    "_092780_",
    "_092781_",
    "_092782_",
    "_092783_",
    "_092784_",
    "_092785_",
    "_092786_",
    "_092787_",
    "_092788_",
    "_092790_",
    "_092791_",
    "_092792_",
    "_092793_",
    "_092794_",
    "_092795_",
    "_092796_",
    "_092797_",
    "_092798_",
    "_092799_",
    "_092801_",
    "_092802_",
    "_092803_",
    "_092804_",
    "_092805_",
    "_092806_",
    "_092807_",
    "_092808_",
    "_092809_",
    "_092810_",
    "_092812_",
    "_092813_",
    "_092814_",
    "_092815_",
    "_092816_",
    "_092817_",
    "_092818_",
    "_092819_",
    "_092820_",
    "_092821_",
    "_092823_",
    "_092824_",
    "_092825_",
    "_092826_",
    "_092827_",
    "_092828_",
    "_092829_",
    "_092830_",
    "_092831_",
    "_092832_",
    "_092834_",
    "_092835_",
    "_092836_",
    "_092837_",
    "_092838_",
    "_092839_",
    "_092840_",
    "_092841_",
    "_092842_",
    "_092843_",
    "_092845_",
    "_092846_",
    "_092847_",
    "_092848_",
    "_092849_",
    "_092850_",
    "_092851_",
    "_092852_",
    "_092853_",
    "_092854_",
    "_092855_",
    "_092856_",
    "_092857_",
    "_092858_",
    "_092859_",
    "_092860_",
    "_100339_",
    "_100342_",
    "_100344_",
    "_100345_",
    "_100347_",
    "_100348_",
    "_100351_",
    "_100352_",
    "_100353_",
    "_100354_",
    "_100355_",
    "_100356_",
    "_100357_",
    "_100358_",
    "_100359_",
    "_100361_",
    "_100362_",
    "_100363_",
    "_100364_",
    "_100369_",
    "_100371_",
    "_100372_",
    "_100373_",
    "_100374_",
    "_100375_",
    "_100376_",
    "_100377_",
    "_100378_",
    "_100379_",
    "_100380_",
    "_100381_",
    "_100383_",
    "_100386_",
    "_100388_",
    "_100389_",
    "_100391_",
    "_100392_",
    "_100393_",
    "_100394_",
    "_100395_",
    "_100396_",
    "_100397_",
    "_100398_",
    "_100399_",
    "_100400_",
    "_100401_",
    "_100403_",
    "_100404_",
    "_100405_",
    "_100406_",
    "_100411_",
    "_100413_",
    "_100416_",
    "_100417_",
    "_100418_",
    "_100419_",
    "_100420_",
    "_100421_",
    "_100422_",
    "_100423_",
    "_100424_",
    "_100425_",
    "_100428_",
    "_100430_",
    "_100432_",
    "_100434_",
    "_100436_",
    "_100438_",
    "_100440_",
    "_112798_",
    "_112799_",
    "_112801_",
    "_112802_",
    "_112803_",
    "_112804_",
    "_113036_",
    "_113037_",
    "_113039_",
    "_113040_",
    "_113041_",
    "_113042_",
    "_113264_",
    "_113265_",
    "_113267_",
    "_113268_",
    "_113269_",
    "_113270_",
    "_113494_",
    "_113495_",
    "_113497_",
    "_113498_",
    "_113499_",
    "_113500_",
    "_113725_",
    "_113726_",
    "_113727_",
    "_113729_",
    "_113731_",
    "_113732_",
    "_113952_",
    "_113953_",
    "_113955_",
    "_113956_",
    "_113957_",
    "_113958_",
    "_114181_",
    "_114182_",
    "_114184_",
    "_114185_",
    "_114186_",
    "_114187_",
    "_114410_",
    "_114413_",
    "_114415_",
    "_114416_",
    "_114531_",
    "_114555_",
    "_114556_",
    "_114581_",
    "_115864_",
    "_115865_",
    "_115897_",
    "_115898_",
    "_115899_",
    "_115900_",
    "_115901_",
    "_115902_",
    "_115933_",
    "_115934_",
    "_115935_",
    "_115936_",
    "_115937_",
    "_115938_",
    "_115939_",
    "_115970_",
    "_115971_",
    "_115972_",
    "_115973_",
    "_115974_",
    "_115975_",
    "_115976_",
    "_116004_",
    "_116005_",
    "_116006_",
    "_116008_",
    "_116009_",
    "_116010_",
    "_116011_",
    "_116012_",
    "_116013_",
    "_116044_",
    "_116045_",
    "_116046_",
    "_116047_",
    "_116048_",
    "_116049_",
    "_116050_",
    "_116051_",
    "_116071_",
    "_116072_",
    "_116073_",
    "_116074_",
    "_116077_",
    "_116078_",
    "_116079_",
    "_116080_",
    "_116081_",
    "_116082_",
    "_116083_",
    "_116084_",
    "_116085_",
    "_116086_",
    "_116087_",
    "_116088_",
    "_116089_",
    "_116090_",
    "_116092_",
    "_116094_",
    "_116095_",
    "_116096_",
    "_116097_",
    "_116756_",
    "_116757_",
    "_116788_",
    "_116789_",
    "_116790_",
    "_116791_",
    "_116792_",
    "_116793_",
    "_116824_",
    "_116825_",
    "_116826_",
    "_116827_",
    "_116828_",
    "_116829_",
    "_116860_",
    "_116861_",
    "_116862_",
    "_116863_",
    "_116864_",
    "_116865_",
    "_116896_",
    "_116897_",
    "_116898_",
    "_116899_",
    "_116900_",
    "_116901_",
    "_116931_",
    "_116932_",
    "_116933_",
    "_116934_",
    "_116935_",
    "_116936_",
    "_116937_",
    "_116938_",
    "_116956_",
    "_116957_",
    "_116958_",
    "_116959_",
    "_116960_",
    "_116963_",
    "_116964_",
    "_116965_",
    "_116966_",
    "_116967_",
    "_116968_",
    "_116969_",
    "_116970_",
    "_116972_",
    "_116973_",
    "_116974_",
    "_116975_",
    "_116976_",
    "_116978_",
    "_116980_",
    "_116981_",
    "_116982_",
    "_116983_",
    "_117655_",
    "_117656_",
    "_117688_",
    "_117689_",
    "_117690_",
    "_117691_",
    "_117692_",
    "_117693_",
    "_117725_",
    "_117726_",
    "_117727_",
    "_117728_",
    "_117729_",
    "_117730_",
    "_117762_",
    "_117763_",
    "_117764_",
    "_117765_",
    "_117766_",
    "_117767_",
    "_117799_",
    "_117800_",
    "_117801_",
    "_117802_",
    "_117803_",
    "_117804_",
    "_117832_",
    "_117833_",
    "_117835_",
    "_117836_",
    "_117837_",
    "_117838_",
    "_117839_",
    "_117840_",
    "_117853_",
    "_117856_",
    "_117858_",
    "_117859_",
    "_117860_",
    "_117861_",
    "_117862_",
    "_117863_",
    "_117864_",
    "_117865_",
    "_117868_",
    "_117869_",
    "_117870_",
    "_117871_",
    "_117872_",
    "_117873_",
    "_117874_",
    "_117875_",
    "_117876_",
    "_117877_",
    "_117878_",
    "_117879_",
    "_117880_",
    "_117881_",
    "_117882_",
    "_117883_",
    "_117884_",
    "_117885_",
    "_117886_",
    "_117887_",
    "_118569_",
    "_118570_",
    "_118601_",
    "_118602_",
    "_118603_",
    "_118604_",
    "_118605_",
    "_118606_",
    "_118636_",
    "_118637_",
    "_118638_",
    "_118639_",
    "_118640_",
    "_118641_",
    "_118642_",
    "_118669_",
    "_118670_",
    "_118671_",
    "_118672_",
    "_118673_",
    "_118674_",
    "_118675_",
    "_118676_",
    "_118677_",
    "_118678_",
    "_118709_",
    "_118710_",
    "_118711_",
    "_118712_",
    "_118713_",
    "_118714_",
    "_118745_",
    "_118746_",
    "_118747_",
    "_118748_",
    "_118749_",
    "_118750_",
    "_118751_",
    "_118752_",
    "_118771_",
    "_118772_",
    "_118773_",
    "_118774_",
    "_118775_",
    "_118778_",
    "_118779_",
    "_118780_",
    "_118781_",
    "_118782_",
    "_118783_",
    "_118784_",
    "_118785_",
    "_118786_",
    "_118787_",
    "_118788_",
    "_118789_",
    "_118790_",
    "_118791_",
    "_118793_",
    "_118794_",
    "_118795_",
    "_118796_",
    "_118797_",
    "_118798_",
    "_119473_",
    "_119474_",
    "_119505_",
    "_119506_",
    "_119507_",
    "_119508_",
    "_119509_",
    "_119510_",
    "_119540_",
    "_119541_",
    "_119542_",
    "_119543_",
    "_119544_",
    "_119545_",
    "_119546_",
    "_119576_",
    "_119577_",
    "_119578_",
    "_119579_",
    "_119580_",
    "_119581_",
    "_119582_",
    "_119613_",
    "_119614_",
    "_119615_",
    "_119616_",
    "_119617_",
    "_119618_",
    "_119649_",
    "_119650_",
    "_119651_",
    "_119652_",
    "_119653_",
    "_119654_",
    "_119655_",
    "_119656_",
    "_119677_",
    "_119678_",
    "_119679_",
    "_119682_",
    "_119683_",
    "_119684_",
    "_119685_",
    "_119686_",
    "_119687_",
    "_119688_",
    "_119689_",
    "_119691_",
    "_119692_",
    "_119693_",
    "_119694_",
    "_119695_",
    "_119697_",
    "_119698_",
    "_119699_",
    "_119700_",
    "_120384_",
    "_120385_",
    "_120388_",
    "_120389_",
    "_120421_",
    "_120422_",
    "_120423_",
    "_120424_",
    "_120425_",
    "_120426_",
    "_120458_",
    "_120459_",
    "_120460_",
    "_120461_",
    "_120462_",
    "_120463_",
    "_120495_",
    "_120496_",
    "_120497_",
    "_120498_",
    "_120499_",
    "_120500_",
    "_120532_",
    "_120533_",
    "_120534_",
    "_120535_",
    "_120536_",
    "_120537_",
    "_120568_",
    "_120569_",
    "_120570_",
    "_120571_",
    "_120572_",
    "_120573_",
    "_120590_",
    "_120592_",
    "_120593_",
    "_120594_",
    "_120595_",
    "_120596_",
    "_120597_",
    "_120598_",
    "_120599_",
    "_120602_",
    "_120603_",
    "_120604_",
    "_120605_",
    "_120606_",
    "_120607_",
    "_120608_",
    "_120610_",
    "_120611_",
    "_120612_",
    "_120613_",
    "_120614_",
    "_120616_",
    "_120617_",
    "_120618_",
    "_120619_",
    "_120620_",
    "_120621_",
    "_121287_",
    "_121288_",
    "_121319_",
    "_121320_",
    "_121321_",
    "_121322_",
    "_121323_",
    "_121324_",
    "_121354_",
    "_121355_",
    "_121356_",
    "_121357_",
    "_121358_",
    "_121359_",
    "_121360_",
    "_121390_",
    "_121391_",
    "_121392_",
    "_121393_",
    "_121394_",
    "_121395_",
    "_121396_",
    "_121427_",
    "_121428_",
    "_121429_",
    "_121430_",
    "_121431_",
    "_121432_",
    "_121434_",
    "_121435_",
    "_121459_",
    "_121460_",
    "_121461_",
    "_121463_",
    "_121464_",
    "_121465_",
    "_121466_",
    "_121467_",
    "_121468_",
    "_121482_",
    "_121483_",
    "_121484_",
    "_121485_",
    "_121486_",
    "_121487_",
    "_121488_",
    "_121489_",
    "_121490_",
    "_121491_",
    "_121492_",
    "_121493_",
    "_121494_",
    "_121497_",
    "_121498_",
    "_121499_",
    "_121500_",
    "_121501_",
    "_121502_",
    "_121503_",
    "_121504_",
    "_121505_",
    "_121506_",
    "_121507_",
    "_121508_",
    "_121509_",
    "_121511_",
    "_121512_",
    "_121513_",
    "_121514_",
    "_121515_",
    "_121516_",
    "_122183_",
    "_122184_",
    "_122216_",
    "_122217_",
    "_122218_",
    "_122219_",
    "_122220_",
    "_122221_",
    "_122252_",
    "_122253_",
    "_122254_",
    "_122255_",
    "_122256_",
    "_122257_",
    "_122258_",
    "_122289_",
    "_122290_",
    "_122291_",
    "_122292_",
    "_122293_",
    "_122294_",
    "_122295_",
    "_122323_",
    "_122324_",
    "_122325_",
    "_122326_",
    "_122327_",
    "_122328_",
    "_122329_",
    "_122330_",
    "_122331_",
    "_122332_",
    "_122362_",
    "_122363_",
    "_122364_",
    "_122365_",
    "_122366_",
    "_122367_",
    "_122368_",
    "_122369_",
    "_122370_",
    "_122390_",
    "_122391_",
    "_122392_",
    "_122393_",
    "_122396_",
    "_122397_",
    "_122398_",
    "_122399_",
    "_122400_",
    "_122401_",
    "_122402_",
    "_122403_",
    "_122405_",
    "_122406_",
    "_122407_",
    "_122408_",
    "_122409_",
    "_122410_",
    "_122411_",
    "_122412_",
    "_122413_",
    "_122564_",
    "_122565_",
    "_122566_",
    "_122567_",
    "_122568_",
    "_122569_",
    "_122570_",
    "_122571_",
    "_122572_",
    "_122573_",
    "_122574_",
    "_122619_",
    "_122620_",
    "_122621_",
    "_122622_",
    "_122623_",
    "_122624_",
    "_122625_",
    "_122626_",
    "_122627_",
    "_122628_",
    "_122629_",
    "_122680_",
    "_122681_",
    "_122682_",
    "_122683_",
    "_122684_",
    "_122685_",
    "_122686_",
    "_122687_",
    "_122688_",
    "_122731_",
    "_122732_",
    "_122733_",
    "_122734_",
    "_122735_",
    "_122736_",
    "_122737_",
    "_122738_",
    "_122739_",
    "_122740_",
    "_122741_",
    "_122783_",
    "_122784_",
    "_122785_",
    "_122786_",
    "_122787_",
    "_122788_",
    "_122789_",
    "_122790_",
    "_122791_",
    "_122792_",
    "_122840_",
    "_122841_",
    "_122842_",
    "_122843_",
    "_122844_",
    "_122845_",
    "_122846_",
    "_122847_",
    "_122848_",
    "_122849_",
    "_122893_",
    "_122894_",
    "_122895_",
    "_122896_",
    "_122897_",
    "_122898_",
    "_122899_",
    "_122900_",
    "_122901_",
    "_122943_",
    "_122944_",
    "_122945_",
    "_122946_",
    "_122947_",
    "_122948_",
    "_122949_",
    "_122950_",
    "_122951_",
    "_122952_",
    "_123243_",
    "_123244_",
    "_123245_",
    "_123247_",
    "_123249_",
    "_123250_",
    "_123253_",
    "_123254_",
    "_123256_",
    "_123257_",
    "_123262_",
    "_123263_",
    "_123264_",
    "_123265_",
    "_123266_",
    "_123267_",
    "_123268_",
    "_123269_",
    "_123270_",
    "_123271_",
    "_123272_",
    "_123273_",
    "_123274_",
    "_123275_",
    "_123278_",
    "_123279_",
    "_123280_",
    "_123281_",
    "_123282_",
    "_123283_",
    "_123284_",
    "_123285_",
    "_123286_",
    "_123287_",
    "_123341_",
    "_123344_",
    "_123363_",
    "_123378_",
    "_123380_",
    "_123381_",
    "_123382_",
    "_123383_",
    "_123384_",
    "_123385_",
    "_123386_",
    "_123387_",
    "_123388_",
    "_123391_",
    "_123392_",
    "_123395_",
    "_123396_",
    "_123399_",
    "_123400_",
    "_123401_",
    "_123402_",
    "_123403_",
    "_123404_",
    "_123405_",
    "_123406_",
    "_123407_",
    "_123408_",
    "_123409_",
    "_123410_",
    "_123415_",
    "_123416_",
    "_123417_",
    "_123420_",
    "_123421_",
    "_123422_",
    "_123425_",
    "_123426_",
    "_123427_",
    "_123430_",
    "_123431_",
    "_123433_",
    "_123434_",
    "_123435_",
    "_123436_",
    "_123440_",
    "_123441_",
    "_123442_",
    "_123449_",
    "_123450_",
    "_123451_",
    "_123452_",
    "_123453_",
    "_123454_",
    "_123455_",
    "_123456_",
    "_123457_",
    "_123458_",
    "_123459_",
    "_123460_",
    "_123461_",
    "_123462_",
    "_123463_",
    "_123464_",
    "_123465_",
    "_123466_",
    "_123467_",
    "_123468_",
    "_123469_",
    "_123470_",
    "_123471_",
    "_123472_",
    "_123473_",
    "_123474_",
    "_123475_",
    "_123476_",
    "_123478_",
    "_123479_",
    "_123480_",
    "_123481_",
    "_123482_",
    "_123483_",
    "_123484_",
    "_123485_",
    "_123486_",
    "_123487_",
    "_123488_",
    "_123489_",
    "_123490_",
    "_123491_",
    "_123492_",
    "_123493_",
    "_123509_",
    "_123512_",
    "_123514_",
    "_123516_",
    "_123517_",
    "_123518_",
    "_123519_",
    "_123520_",
    "_123521_",
    "_123523_",
    "_123526_",
    "_123528_",
    "_123529_",
    "_123532_",
    "_123535_",
    "_123536_",
    "_123537_",
    "_123539_",
    "_123540_",
    "_123541_",
    "_123542_",
    "_123545_",
    "_123546_",
    "_123547_",
    "_124603_",
    "_124604_",
    "_124605_",
    "_124606_",
    "_124607_",
    "_124608_",
    "_124609_",
    "_124610_",
    "_124613_",
    "_124614_",
    "_124615_",
    "_124616_",
    "_124639_",
    "_124641_",
    "_124642_",
    "_124643_",
    "_124644_",
    "_124645_",
    "_124646_",
    "_124647_",
    "_124648_",
    "_124649_",
    "_124650_",
    "_124651_",
    "_124652_",
    "_124653_",
    "_124654_",
    "_124660_",
    "_124661_",
    "_124662_",
    "_124663_",
    "_124664_",
    "_124665_",
    "_124666_",
    "_124668_",
    "_124669_",
    "_124670_",
    "_124671_",
    "_124673_",
    "_124674_",
    "_124675_",
    "_124676_",
    "_124678_",
    "_124679_",
    "_124680_",
    "_124681_",
    "_124684_",
    "_124685_",
    "_124686_",
    "_124689_",
    "_124690_",
    "_124691_",
    "_124694_",
    "_124695_",
    "_124696_",
    "_124703_",
    "_124704_",
    "_124705_",
    "_124706_",
    "_124707_",
    "_124708_",
    "_124709_",
    "_124711_",
    "_124712_",
    "_124713_",
    "_124715_",
    "_124716_",
    "_124717_",
    "_124718_",
    "_124720_",
    "_124721_",
    "_124722_",
    "_124723_",
    "_124724_",
    "_124725_",
    "_124797_",
    "_124798_",
    "_124806_",
    "_124807_",
    "_124808_",
    "_124809_",
    "_124810_",
    "_124811_",
    "_124812_",
    "_124813_",
    "_124815_",
    "_124816_",
    "_124817_",
    "_124818_",
    "_124819_",
    "_124820_",
    "_124822_",
    "_124823_",
    "_124824_",
    "_124825_",
    "_124828_",
    "_124829_",
    "_124831_",
    "_124832_",
    "_124837_",
    "_124838_",
    "_124839_",
    "_124840_",
    "_124841_",
    "_124842_",
    "_124843_",
    "_124844_",
    "_124845_",
    "_124846_",
    "_124847_",
    "_124848_",
    "_124849_",
    "_124850_",
    "_124851_",
    "_124852_",
    "_124853_",
    "_124854_",
    "_124855_",
    "_124856_",
    "_124857_",
    "_124858_",
    "_124859_",
    "_124860_",
    "_124861_",
    "_124862_",
    "_124863_",
    "_124864_",
    "_124865_",
    "_124866_",
    "_124867_",
    "_124868_",
    "_124869_",
    "_124870_",
    "_124871_",
    "_124872_",
    "_124873_",
    "_124874_",
    "_124875_",
    "_124876_",
    "_124877_",
    "_124878_",
    "_124879_",
    "_124880_",
    "_124881_",
    "_124882_",
    "_124883_",
    "_124884_",
    "_124885_",
    "_124886_",
    "_124887_",
    "_124888_",
    "_124889_",
    "_124890_",
    "_124891_",
    "_124892_",
    "_124893_",
    "_124895_",
    "_124896_",
    "_124897_",
    "_124898_",
    "_124899_",
    "_124900_",
    "_124901_",
    "_124902_",
    "_124903_",
    "_124904_",
    "_124905_",
    "_124906_",
    "_124907_",
    "_124908_",
    "_124909_",
    "_124910_",
    "_124911_",
    "_124912_",
    "_124913_",
    "_124914_",
    "_124915_",
    "_124916_",
    "_124917_",
    "_124918_",
    "_124919_",
    "_124920_",
    "_124946_",
    "_124947_",
    "_124949_",
    "_124950_",
    "_124958_",
    "_124959_",
    "_124960_",
    "_124962_",
    "_124969_",
    "_124970_",
    "_124971_",
    "_124972_",
    "_124973_",
    "_124974_",
    "_124975_",
    "_124976_",
    "_124977_",
    "_124978_",
    "_124979_",
    "_124980_",
    "_124981_",
    "_124982_",
    "_124984_",
    "_124986_",
    "_124987_",
    "_124988_",
    "_124989_",
    "_124990_",
    "_124992_",
    "_124993_",
    "_124994_",
    "_124995_",
    "_124996_",
    "_124997_",
    "_124998_",
    "_124999_",
    "_125012_",
    "_125014_",
    "_125020_",
    "_125021_",
    "_125022_",
    "_125023_",
    "_125024_",
    "_125025_",
    "_125026_",
    "_125027_",
    "_125028_",
    "_125029_",
    "_125030_",
    "_125031_",
    "_125032_",
    "_125033_",
    "_125034_",
    "_125035_",
    "_125036_",
    "_125040_",
    "_125046_",
    "_125051_",
    "_125052_",
    "_125053_",
    "_125054_",
    "_125060_",
    "_125061_",
    "_125092_",
    "_125093_",
    "_125094_",
    "_125095_",
    "_125096_",
    "_125104_",
    "_125105_",
    "_125106_",
    "_125135_",
    "_125150_",
    "_125163_",
    "_125165_",
    "_125170_",
    "_125171_",
    "_125172_",
    "_125173_",
    "_125175_",
    "_125176_",
    "_125177_",
    "_125178_",
    "_125183_",
    "_125185_",
    "_125186_",
    "_125187_",
    "_125188_",
    "_125189_",
    "_125190_",
    "_125191_",
    "_125192_",
    "_125193_",
    "_125194_",
    "_125198_",
    "_125199_",
    "_125200_",
    "_125207_",
    "_125208_",
    "_125209_",
    "_125210_",
    "_125211_",
    "_125212_",
    "_125213_",
    "_125215_",
    "_125216_",
    "_125217_",
    "_125218_",
    "_125219_",
    "_125261_",
    "_125280_",
    "_125281_",
    "_125282_",
    "_125283_",
    "_125284_",
    "_125285_",
    "_125288_",
    "_125289_",
    "_125290_",
    "_125291_",
    "_125292_",
    "_125293_",
    "_125304_",
    "_125306_",
    "_125307_",
    "_125308_",
    "_125309_",
    "_125310_",
    "_125311_",
    "_125312_",
    "_125313_",
    "_125314_",
    "_125320_",
    "_125323_",
    "_125324_",
    "_125325_",
    "_125326_",
    "_125327_",
    "_125328_",
    "_125329_",
    "_125330_",
    "_125336_",
    "_125343_",
    "_125345_",
    "_125346_",
    "_125347_",
    "_125350_",
    "_125351_",
    "_125352_",
    "_125353_",
    "_125354_",
    "_125355_",
    "_125356_",
    "_125357_",
    "_125361_",
    "_125362_",
    "_125363_",
    "_125372_",
    "_125374_",
    "_125377_",
    "_125378_",
    "_125379_",
    "_125381_",
    "_125382_",
    "_125383_",
    "_125384_",
    "_125385_",
    "_125387_",
    "_125388_",
    "_125389_",
    "_125392_",
    "_125395_",
    "_125396_",
    "_125397_",
    "_125398_",
    "_125399_",
    "_125400_",
    "_125401_",
    "_125402_",
    "_125403_",
    "_125404_",
    "_125405_",
    "_125406_",
    "_125407_",
    "_125408_",
    "_125409_",
    "_125410_",
    "_125411_",
    "_125412_",
    "_125413_",
    "_125414_",
    "_125415_",
    "_125436_",
    "_125438_",
    "_125458_",
    "_125459_",
    "_125460_",
    "_125461_",
    "_125464_",
    "_125465_",
    "_125466_",
    "_125467_",
    "_125480_",
    "_125481_",
    "_125482_",
    "_125483_",
    "_125484_",
    "_125487_",
    "_125488_",
    "_125490_",
    "_125491_",
    "_125492_",
    "_125493_",
    "_125494_",
    "_125495_",
    "_125496_",
    "_125497_",
    "_125498_",
    "_125504_",
    "_125505_",
    "_125506_",
    "_125507_",
    "_125508_",
    "_125509_",
    "_125510_",
    "_125512_",
    "_125513_",
    "_125514_",
    "_125515_",
    "_125517_",
    "_125518_",
    "_125519_",
    "_125520_",
    "_125522_",
    "_125523_",
    "_125524_",
    "_125525_",
    "_125526_",
    "_125527_",
    "_125530_",
    "_125531_",
    "_125532_",
    "_125534_",
    "_125535_",
    "_125536_",
    "_125537_",
    "_125539_",
    "_125540_",
    "_125541_",
    "_125542_",
    "_125547_",
    "_125548_",
    "_125549_",
    "_125555_",
    "_125556_",
    "_125557_",
    "_125558_",
    "_125559_",
    "_125560_",
    "_125561_",
    "_125562_",
    "_125563_",
    "_125564_",
    "_125565_",
    "_125566_",
    "_125567_",
    "_125568_",
    "_125569_",
    "_125570_",
    "_125571_",
    "_125605_",
    "_125607_",
    "_125609_",
    "_125610_",
    "_125611_",
    "_125613_",
    "_125614_",
    "_125619_",
    "_125620_",
    "_125623_",
    "_125624_",
    "_126215_",
    "_126227_",
    "_126233_",
    "_126234_",
    "_126237_",
    "_126238_",
    "_126239_",
    "_126240_",
    "_126241_",
    "_126242_",
    "_126243_",
    "_126244_",
    "_126246_",
    "_126247_",
    "_126248_",
    "_126251_",
    "_126252_",
    "_126255_",
    "_126256_",
    "_126257_",
    "_126258_",
    "_126260_",
    "_126261_",
    "_126623_",
    "_126631_",
    "_126632_",
    "_126633_",
    "_126641_",
    "_126643_",
    "_126649_",
    "_126650_",
    "_126651_",
    "_126652_",
    "_126653_",
    "_126654_",
    "_126662_",
    "_126663_",
    "_126731_",
    "_126732_",
    "_126733_",
    "_126734_",
    "_126735_",
    "_126736_",
    "_126737_",
    "_126754_",
    "_126757_",
    "_126758_",
    "_126759_",
    "_126761_",
    "_126762_",
    "_126763_",
    "_126764_",
    "_126772_",
    "_126783_",
    "_126788_",
    "_126789_",
    "_126790_",
    "_126791_",
    "_126795_",
    "_126821_",
    "_126822_",
    "_126823_",
    "_126824_",
    "_126828_",
    "_126829_",
    "_126832_",
    "_126843_",
    "_126848_",
    "_126849_",
    "_126850_",
    "_126851_",
    "_126859_",
    "_126861_",
    "_126862_",
    "_126863_",
    "_126864_",
    "_126867_",
    "_126869_",
    "_126870_",
    "_126892_",
    "_126893_",
    "_126894_",
    "_126895_",
    "_126896_",
    "_126897_",
    "_126898_",
    "_126899_",
    "_126901_",
    "_126902_",
    "_126903_",
    "_126904_",
    "_126906_",
    "_126907_",
    "_126908_",
    "_126909_",
    "_126942_",
    "_126943_",
    "_126944_",
    "_126945_",
    "_126949_",
    "_126950_",
    "_127034_",
    "_127035_",
    "_127036_",
    "_127037_",
    "_127038_",
    "_127039_",
    "_127040_",
    "_127041_",
    "_127053_",
    "_127054_",
    "_127055_",
    "_127056_",
    "_127057_",
    "_127058_",
    "_127059_",
    "_127060_",
    "_127061_",
    "_127062_",
    "_127063_",
    "_127070_",
    "_127071_",
    "_127072_",
    "_127073_",
    "_127085_",
    "_127086_",
    "_127087_",
    "_127088_",
    "_127089_",
    "_127092_",
    "_127093_",
    "_127094_",
    "_127105_",
    "_127106_",
    "_127107_",
    "_127108_",
    "_127109_",
    "_127110_",
    "_127136_",
    "_127137_",
    "_127138_",
    "_127139_",
    "_127140_",
    "_127144_",
    "_127145_",
    "_127146_",
    "_127148_",
    "_127150_",
    "_127151_",
    "_127209_",
    "_127210_",
    "_127211_",
    "_127212_",
    "_127217_",
    "_127218_",
    "_127219_",
    "_127220_",
    "_127226_",
    "_127227_",
    "_127228_",
    "_127233_",
    "_127234_",
    "_127235_",
    "_127236_",
    "_127241_",
    "_127242_",
    "_127243_",
    "_127244_",
    "_127245_",
    "_127246_",
    "_127247_",
    "_127248_",
    "_127249_",
    "_127250_",
    "_127251_",
    "_127252_",
    "_127253_",
    "_127254_",
    "_127255_",
    "_127268_",
    "_127269_",
    "_127274_",
    "_127277_",
    "_127278_",
    "_127280_",
    "_127281_",
    "_127283_",
    "_127286_",
    "_127287_",
    "_127288_",
    "_127291_",
    "_127292_",
    "_127293_",
    "_127294_",
    "_127295_",
    "_127296_",
    "_127298_",
    "_127299_",
    "_127303_",
    "_127304_",
    "_127306_",
    "_127307_",
    "_127308_",
    "_127309_",
    "_127374_",
    "_127375_",
    "_127376_",
    "_127377_",
    "_127378_",
    "_127379_",
    "_127380_",
    "_127381_",
    "_127382_",
    "_127383_",
    "_127384_",
    "_127385_",
    "_127386_",
    "_127400_",
    "_127401_",
    "_127405_",
    "_127406_",
    "_127407_",
    "_127408_",
    "_127424_",
    "_127425_",
    "_127426_",
    "_127429_",
    "_127430_",
    "_127431_",
    "_127432_",
    "_127433_",
    "_127434_",
    "_127443_",
    "_127444_",
    "_127445_",
    "_127446_",
    "_127447_",
    "_127448_",
    "_127449_",
    "_127456_",
    "_127457_",
    "_127468_",
    "_127469_",
    "_127475_",
    "_127489_",
    "_127490_",
    "_127495_",
    "_127496_",
    "_127498_",
    "_127499_",
    "_127506_",
    "_127507_",
    "_127696_",
    "_127697_",
    "_127698_",
    "_127699_",
    "_127710_",
    "_127711_",
    "_127712_",
    "_127713_",
    "_127714_",
    "_127715_",
    "_127716_",
    "_127717_",
    "_127718_",
    "_127719_",
    "_127745_",
    "_127747_",
    "_127748_",
    "_127749_",
    "_127750_",
    "_127782_",
    "_127783_",
    "_127784_",
    "_127785_",
    "_127786_",
    "_127787_",
    "_127788_",
    "_127789_",
    "_127795_",
    "_127796_",
    "_127807_",
    "_127808_",
    "_127809_",
    "_127810_",
    "_127812_",
    "_127813_",
    "_127814_",
    "_127815_",
    "_127816_",
    "_127818_",
    "_127819_",
    "_127820_",
    "_127821_",
    "_127822_",
    "_127823_",
    "_127824_",
    "_127825_",
    "_127826_",
    "_127827_",
    "_127828_",
    "_127830_",
    "_127831_",
    "_127832_",
    "_127833_",
    "_127834_",
    "_127835_",
    "_127836_",
    "_127837_",
    "_127838_",
    "_127839_",
    "_127840_",
    "_127841_",
    "_127842_",
    "_127845_",
    "_127846_",
    "_127847_",
    "_127861_",
    "_127862_",
    "_127864_",
    "_127867_",
    "_127879_",
    "_127881_",
    "_127886_",
    "_127887_",
    "_127892_",
    "_127893_",
    "_127955_",
    "_127968_",
    "_127969_",
    "_127970_",
    "_127971_",
    "_127972_",
    "_127973_",
    "_127974_",
    "_127975_",
    "_127976_",
    "_127977_",
    "_128008_",
    "_128009_",
    "_128010_",
    "_128011_",
    "_128017_",
    "_128019_",
    "_128025_",
    "_128026_",
    "_128027_",
    "_128028_",
    "_128029_",
    "_128030_",
    "_128031_",
    "_128032_",
    "_128036_",
    "_128040_",
    "_128041_",
    "_128042_",
    "_128043_",
    "_128044_",
    "_128045_",
    "_128046_",
    "_128047_",
    "_128048_",
    "_128049_",
    "_128050_",
    "_128051_",
    "_128078_",
    "_128079_",
    "_128080_",
    "_128081_",
    "_128082_",
    "_128083_",
    "_128084_",
    "_128085_",
    "_128087_",
    "_128088_",
    "_128099_",
    "_128100_",
    "_128104_",
    "_128105_",
    "_128106_",
    "_128119_",
    "_128120_",
    "_128126_",
    "_128127_",
    "_128136_",
    "_128137_",
    "_128144_",
    "_128145_",
    "_128150_",
    "_128151_",
    "_128152_",
    "_128153_",
    "_128154_",
    "_128312_",
    "_128313_",
    "_128314_",
    "_128316_",
    "_128317_",
    "_128318_",
    "_128319_",
    "_128320_",
    "_128321_",
    "_128322_",
    "_128326_",
    "_128330_",
    "_128332_",
    "_128334_",
    "_128337_",
    "_128341_",
    "_128342_",
    "_128343_",
    "_128346_",
    "_128347_",
    "_128350_",
    "_128351_",
    "_128352_",
    "_128353_",
    "_128354_",
    "_128355_",
    "_130982_",
    "_130983_",
    "_130984_",
    "_130985_",
    "_130987_",
    "_130988_",
    "_130989_",
    "_130990_",
    "_130991_",
    "_130992_",
    "_130993_",
    "_130994_",
    "_130995_",
    "_130996_",
    "_130999_",
    "_131003_",
    "_131004_",
    "_131005_",
    "_131006_",
    "_131007_",
    "_131008_",
    "_131009_",
    "_131010_",
    "_131011_",
    "_131012_",
    "_131013_",
    "_131014_",
    "_131015_",
    "_131016_",
    "_131017_",
    "_131018_",
    "_131019_",
    "_131020_",
    "_131021_",
    "_131022_",
    "_131023_",
    "_131024_",
    "_131025_",
    "_131026_",
    "_131030_",
    "_131031_",
    "_131032_",
    "_131033_",
    "_131034_",
    "_131035_",
    "_131036_",
    "_131037_",
    "_131038_",
    "_131039_",
    "_131040_",
    "_131041_",
    "_131042_",
    "_131043_",
    "_131044_",
    "_131045_",
    "_131046_",
    "_131047_",
    "_131051_",
    "_131052_",
    "_131053_",
    "_131054_",
    "_131055_",
    "_131056_",
    "_131057_",
    "_131058_",
    "_131059_",
    "_131060_",
    "_131061_",
    "_131062_",
    "_131063_",
    "_131064_",
    "_131065_",
    "_131066_",
    "_131067_",
    "_131068_",
    "_131069_",
    "_131070_",
    "_131071_",
    "_131072_",
    "_131073_",
    "_131074_",
    "_131076_",
    "_131077_",
    "_131078_",
    "_131083_",
    "_131084_",
    "_131085_",
    "_131086_",
    "_131087_",
    "_131088_",
    "_131089_",
    "_131094_",
    "_131095_",
    "_131096_",
    "_131097_",
    "_131098_",
    "_131099_",
    "_131100_",
    "_131101_",
    "_131102_",
    "_131103_",
    "_131104_",
    "_131105_",
    "_131106_",
    "_131107_",
    "_131447_",
    "_131448_",
    "_131450_",
    "_131454_",
    "_131455_",
    "_131456_",
    "_131457_",
    "_131459_",
    "_131460_",
    "_131461_",
    "_131462_",
    "_131463_",
    "_131464_",
    "_131465_",
    "_131469_",
    "_131470_",
    "_131480_",
    "_131482_",
    "_131483_",
    "_131539_",
    "_131540_",
    "_131541_",
    "_131542_",
    "_131544_",
    "_131545_",
    "_131546_",
    "_131561_",
    "_131563_",
    "_131576_",
    "_131577_",
    "_131578_",
    "_131579_",
    "_131584_",
    "_131585_",
    "_131586_",
    "_131587_",
    "_131588_",
    "_131589_",
    "_131590_",
    "_131591_",
    "_131602_",
    "_131603_",
    "_131604_",
    "_131632_",
    "_131633_",
    "_131634_",
    "_131635_",
    "_131637_",
    "_131638_",
    "_131639_",
    "_131640_",
    "_131642_",
    "_131643_",
    "_131648_",
    "_131649_",
    "_131650_",
    "_131651_",
    "_131652_",
    "_131653_",
    "_131654_",
    "_131655_",
    "_131656_",
    "_131657_",
    "_131658_",
    "_131659_",
    "_131660_",
    "_131661_",
    "_131662_",
    "_131663_",
    "_131664_",
    "_131665_",
    "_131666_",
    "_131667_",
    "_131668_",
    "_131669_",
    "_131670_",
    "_133097_",
    "_133098_",
    "_133099_",
    "_133100_",
    "_133101_",
    "_133102_",
    "_133103_",
    "_133104_",
    "_135821_",
    "_135822_",
    "_135823_",
    "_135824_",
    "_135825_",
    "_135826_",
    "_135827_",
    "_135828_",
    "_136008_",
    "_136009_",
    "_136010_",
    "_136011_",
    "_136012_",
    "_136013_",
    "_136014_",
    "_136015_",
    "_137488_",
    "_137490_",
    "_137494_",
    "_137495_",
    "_137496_",
    "_137497_",
    "_137498_",
    "_137499_",
    "_137500_",
    "_137501_",
    "_137692_",
    "_137693_",
    "_137694_",
    "_137695_",
    "_137696_",
    "_137697_",
    "_137698_",
    "_137699_",
    "_138144_",
    "_138530_",
    "_138531_",
    "_138565_",
    "_138566_",
    "_138588_",
    "_138589_",
    "_138594_",
    "_138598_",
    "_138614_",
    "_138615_",
    "_138670_",
    "_138671_",
    "_138672_",
    "_138673_",
    "_138674_",
    "_138675_",
    "_138676_",
    "_138677_",
    "_138859_",
    "_138860_",
    "_138861_",
    "_138862_",
    "_138863_",
    "_138864_",
    "_138865_",
    "_138866_",
    "_139105_",
    "_139106_",
    "_139107_",
    "_139108_",
    "_139109_",
    "_139110_",
    "_139111_",
    "_139112_",
    "_139113_",
    "_139114_",
    "_139115_",
    "_139117_",
    "_139118_",
    "_139119_",
    "_139120_",
    "_139155_",
    "_139347_",
    "_139348_",
    "_139349_",
    "_139350_",
    "_139351_",
    "_139352_",
    "_141359_",
    "_141877_",
    "_141878_",
    "_141882_",
    "_141883_",
    "_146096_",
    "_146237_",
    "_146238_",
    "_146239_",
    "_146240_",
    "_146241_",
    "_146242_",
    "_146243_",
    "_146244_",
    "_146245_",
    "_146246_",
    "_146292_",
    "_146293_",
    "_146352_",
    "_146353_",
    "_146409_",
    "_146410_",
    "_146456_",
    "_146465_",
    "_146513_",
    "_146514_",
    "_146546_",
    "_146547_",
    "_146595_",
    "_146596_",
    "_146600_",
    "_146601_",
    "_146602_",
    "_146603_",
    "_146604_",
    "_146605_",
    "_146606_",
    "_146607_",
    "_146608_",
    "_146609_",
    "_146610_",
    "_146611_",
    "_146612_",
    "_146613_",
    "_146614_",
    "_146615_",
    "_146616_",
    "_146617_",
    "_146618_",
    "_146619_",
    "_146621_",
    "_146622_",
    "_146623_",
    "_146624_",
    "_146625_",
    "_146626_",
    "_146627_",
    "_146628_",
    "_146629_",
    "_146630_",
    "_146631_",
    "_146632_",
    "_146635_",
    "_146636_",
    "_146637_",
    "_146638_",
    "_146639_",
    "_146640_",
    "_146641_",
    "_146642_",
    "_148061_",
    "_148062_",
    "_148063_",
    "_148064_",
    "_148065_",
    "_148066_",
    "_148067_",
    "_148068_",
    "_148069_",
    "_148070_",
    "_148071_",
    "_148072_",
    "_148073_",
    "place7282",
    "place7284",
    "place7285",
    "place7344",
    "place7348",
    "place7410",
    "place7426",
    "place7428",
    "place7481",
    "place8189",
    "place8486",
    'u_lms.g_conv\[0\].word_clean\[1\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_clean\[2\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[0\]\[0\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[0\]\[10\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[0\]\[11\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[0\]\[12\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[0\]\[13\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[0\]\[14\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[0\]\[15\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[0\]\[16\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[0\]\[17\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[0\]\[18\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[0\]\[19\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[0\]\[1\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[0\]\[20\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[0\]\[21\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[0\]\[22\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[0\]\[23\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[0\]\[24\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[0\]\[25\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[0\]\[2\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[0\]\[3\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[0\]\[4\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[0\]\[5\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[0\]\[6\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[0\]\[7\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[0\]\[8\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[0\]\[9\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[1\]\[0\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[1\]\[10\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[1\]\[11\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[1\]\[12\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[1\]\[13\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[1\]\[14\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[1\]\[15\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[1\]\[16\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[1\]\[17\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[1\]\[18\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[1\]\[19\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[1\]\[1\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[1\]\[20\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[1\]\[21\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[1\]\[22\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[1\]\[23\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[1\]\[24\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[1\]\[25\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[1\]\[2\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[1\]\[3\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[1\]\[4\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[1\]\[5\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[1\]\[6\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[1\]\[7\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[1\]\[8\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[1\]\[9\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[2\]\[0\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[2\]\[10\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[2\]\[11\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[2\]\[12\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[2\]\[13\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[2\]\[14\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[2\]\[15\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[2\]\[16\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[2\]\[17\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[2\]\[18\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[2\]\[19\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[2\]\[1\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[2\]\[20\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[2\]\[21\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[2\]\[22\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[2\]\[23\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[2\]\[24\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[2\]\[25\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[2\]\[2\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[2\]\[3\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[2\]\[4\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[2\]\[5\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[2\]\[6\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[2\]\[7\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[2\]\[8\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[2\]\[9\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[3\]\[10\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[3\]\[11\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[3\]\[12\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[3\]\[13\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[3\]\[14\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[3\]\[15\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[3\]\[16\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[3\]\[17\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[3\]\[18\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[3\]\[19\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[3\]\[1\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[3\]\[20\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[3\]\[21\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[3\]\[22\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[3\]\[23\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[3\]\[24\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[3\]\[25\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[3\]\[2\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[3\]\[3\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[3\]\[4\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[3\]\[5\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[3\]\[6\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[3\]\[7\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[3\]\[8\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_cubic\[3\]\[9\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_skew_counted\[0\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_skew_counted\[1\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_skew_counted\[2\]$_DFF_P_',
    'u_lms.g_conv\[0\].word_skew_counted\[3\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_clean\[1\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_clean\[2\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[0\]\[0\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[0\]\[10\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[0\]\[11\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[0\]\[12\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[0\]\[13\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[0\]\[14\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[0\]\[15\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[0\]\[16\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[0\]\[17\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[0\]\[18\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[0\]\[19\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[0\]\[1\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[0\]\[20\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[0\]\[21\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[0\]\[22\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[0\]\[23\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[0\]\[24\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[0\]\[25\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[0\]\[2\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[0\]\[3\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[0\]\[4\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[0\]\[5\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[0\]\[6\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[0\]\[7\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[0\]\[8\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[0\]\[9\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[1\]\[0\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[1\]\[10\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[1\]\[11\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[1\]\[12\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[1\]\[13\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[1\]\[14\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[1\]\[15\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[1\]\[16\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[1\]\[17\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[1\]\[18\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[1\]\[19\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[1\]\[1\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[1\]\[20\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[1\]\[21\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[1\]\[22\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[1\]\[23\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[1\]\[24\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[1\]\[25\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[1\]\[2\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[1\]\[3\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[1\]\[4\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[1\]\[5\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[1\]\[6\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[1\]\[7\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[1\]\[8\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[1\]\[9\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[2\]\[0\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[2\]\[10\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[2\]\[11\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[2\]\[12\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[2\]\[13\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[2\]\[14\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[2\]\[15\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[2\]\[16\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[2\]\[17\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[2\]\[18\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[2\]\[19\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[2\]\[1\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[2\]\[20\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[2\]\[21\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[2\]\[22\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[2\]\[23\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[2\]\[24\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[2\]\[25\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[2\]\[2\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[2\]\[3\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[2\]\[4\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[2\]\[5\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[2\]\[6\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[2\]\[7\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[2\]\[8\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[2\]\[9\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[3\]\[10\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[3\]\[11\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[3\]\[12\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[3\]\[13\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[3\]\[14\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[3\]\[15\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[3\]\[16\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[3\]\[17\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[3\]\[18\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[3\]\[19\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[3\]\[1\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[3\]\[20\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[3\]\[21\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[3\]\[22\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[3\]\[23\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[3\]\[24\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[3\]\[25\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[3\]\[2\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[3\]\[3\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[3\]\[4\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[3\]\[5\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[3\]\[6\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[3\]\[7\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[3\]\[8\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_cubic\[3\]\[9\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_skew_counted\[0\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_skew_counted\[1\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_skew_counted\[2\]$_DFF_P_',
    'u_lms.g_conv\[1\].word_skew_counted\[3\]$_DFF_P_',
    "u_reg_port.draining$_SDFFE_PP1P_",
    "u_reg_port.flush_level$_SDFFE_PP1P_",
    "u_reg_port.u_sync_flush.first$_DFF_P_",
    "u_reg_port.u_sync_flush.q$_DFF_P_",
    "u_reg_port.u_sync_flush_seen.first$_DFF_P_",
    "u_reg_port.u_sync_flush_seen.q$_DFF_P_",
    'u_round.state\[0\]$_SDFF_PP1_',
    'u_round.state\[10\]$_SDFF_PP1_',
    'u_round.state\[11\]$_SDFF_PP1_',
    'u_round.state\[12\]$_SDFF_PP1_',
    'u_round.state\[13\]$_SDFF_PP0_',
    'u_round.state\[14\]$_SDFF_PP0_',
    'u_round.state\[15\]$_SDFF_PP1_',
    'u_round.state\[16\]$_SDFF_PP1_',
    'u_round.state\[17\]$_SDFF_PP1_',
    'u_round.state\[18\]$_SDFF_PP0_',
    'u_round.state\[19\]$_SDFF_PP0_',
    'u_round.state\[1\]$_SDFF_PP0_',
    'u_round.state\[20\]$_SDFF_PP1_',
    'u_round.state\[21\]$_SDFF_PP1_',
    'u_round.state\[22\]$_SDFF_PP1_',
    'u_round.state\[23\]$_SDFF_PP1_',
    'u_round.state\[24\]$_SDFF_PP0_',
    'u_round.state\[25\]$_SDFF_PP0_',
    'u_round.state\[26\]$_SDFF_PP1_',
    'u_round.state\[27\]$_SDFF_PP0_',
    'u_round.state\[28\]$_SDFF_PP1_',
    'u_round.state\[29\]$_SDFF_PP1_',
    'u_round.state\[2\]$_SDFF_PP1_',
    'u_round.state\[30\]$_SDFF_PP0_',
    'u_round.state\[31\]$_SDFF_PP1_',
    'u_round.state\[32\]$_SDFF_PP1_',
    'u_round.state\[3\]$_SDFF_PP1_',
    'u_round.state\[4\]$_SDFF_PP0_',
    'u_round.state\[5\]$_SDFF_PP1_',
    'u_round.state\[6\]$_SDFF_PP0_',
    'u_round.state\[7\]$_SDFF_PP0_',
    'u_round.state\[8\]$_SDFF_PP0_',
    'u_round.state\[9\]$_SDFF_PP0_',
]
reason = "2189 gates of the release lose their loads to the patch and are removed, and 257 new registers join the cfg_clk and core_clk trees"
