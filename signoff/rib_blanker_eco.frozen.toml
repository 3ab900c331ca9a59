# Written by flow/eco_frozen.py from the ECO stage's record (1754 cells).
[frozen]
except = [
  "_40846_",
  "_40847_",
  "_40848_",
  "_40849_",
  "_42372_",
  "_42373_",
  "_42377_",
  "_42379_",
  "_42382_",
  "_42385_",
  "_42386_",
  "_42388_",
  "_42389_",
  "_42391_",
  "_42392_",
  "_42395_",
  "_42397_",
  "_42398_",
  "_42400_",
  "_42403_",
  "_42404_",
  "_42405_",
  "_42406_",
  "_42407_",
  "_42408_",
  "_42409_",
  "_42411_",
  "_42412_",
  "_42413_",
  "_42414_",
  "_42415_",
  "_42421_",
  "_42429_",
  "_42430_",
  "_42435_",
  "_42440_",
  "_42447_",
  "_42448_",
  "_42449_",
  "_42451_",
  "_42453_",
  "_42456_",
  "_42457_",
  "_42458_",
  "_42459_",
  "_42461_",
  "_42465_",
  "_42466_",
  "_42467_",
  "_42468_",
  "_42469_",
  "_42471_",
  "_42473_",
  "_42474_",
  "_42475_",
  "_42476_",
  "_42477_",
  "_42478_",
  "_42480_",
  "_42481_",
  "_42482_",
  "_42483_",
  "_42484_",
  "_42486_",
  "_42487_",
  "_42488_",
  "_42489_",
  "_42490_",
  "_42491_",
  "_42492_",
  "_42493_",
  "_42495_",
  "_42496_",
  "_42497_",
  "_42498_",
  "_42499_",
  "_42500_",
  "_42501_",
  "_42502_",
  "_42503_",
  "_42504_",
  "_42505_",
  "_42507_",
  "_42509_",
  "_42512_",
  "_42513_",
  "_42514_",
  "_42515_",
  "_42517_",
  "_42518_",
  "_42519_",
  "_42521_",
  "_42522_",
  "_42523_",
  "_42524_",
  "_42525_",
  "_42526_",
  "_42528_",
  "_42529_",
  "_42530_",
  "_42531_",
  "_42532_",
  "_42533_",
  "_42534_",
  "_42536_",
  "_42537_",
  "_42538_",
  "_42539_",
  "_42540_",
  "_42541_",
  "_42542_",
  "_42543_",
  "_42544_",
  "_42545_",
  "_42546_",
  "_42547_",
  "_42549_",
  "_42550_",
  "_42551_",
  "_42552_",
  "_42555_",
  "_42557_",
  "_42559_",
  "_42560_",
  "_42561_",
  "_42562_",
  "_42563_",
  "_42564_",
  "_42565_",
  "_42567_",
  "_42568_",
  "_42569_",
  "_42570_",
  "_42571_",
  "_42572_",
  "_42573_",
  "_42575_",
  "_42576_",
  "_42577_",
  "_42578_",
  "_42579_",
  "_42580_",
  "_42581_",
  "_42582_",
  "_42583_",
  "_42584_",
  "_42585_",
  "_42586_",
  "_42587_",
  "_42588_",
  "_42589_",
  "_42590_",
  "_42591_",
  "_42592_",
  "_42593_",
  "_42594_",
  "_42595_",
  "_42596_",
  "_42597_",
  "_42598_",
  "_42599_",
  "_42600_",
  "_42601_",
  "_42602_",
  "_42603_",
  "_42604_",
  "_42605_",
  "_42606_",
  "_42607_",
  "_42608_",
  "_42609_",
  "_42611_",
  "_42612_",
  "_42613_",
  "_42614_",
  "_42615_",
  "_42616_",
  "_42617_",
  "_42618_",
  "_42620_",
  "_42621_",
  "_42622_",
  "_42623_",
  "_42624_",
  "_42625_",
  "_42626_",
  "_42628_",
  "_42629_",
  "_42630_",
  "_42631_",
  "_42632_",
  "_42633_",
  "_42634_",
  "_42635_",
  "_42636_",
  "_42637_",
  "_42638_",
  "_42639_",
  "_42640_",
  "_42641_",
  "_42642_",
  "_42643_",
  "_42644_",
  "_42645_",
  "_42646_",
  "_42647_",
  "_42648_",
  "_42649_",
  "_42650_",
  "_42651_",
  "_42652_",
  "_42653_",
  "_42654_",
  "_42655_",
  "_42656_",
  "_42657_",
  "_42659_",
  "_42661_",
  "_42663_",
  "_42664_",
  "_42665_",
  "_42666_",
  "_42667_",
  "_42668_",
  "_42669_",
  "_42671_",
  "_42672_",
  "_42673_",
  "_42674_",
  "_42675_",
  "_42676_",
  "_42677_",
  "_42678_",
  "_42679_",
  "_42680_",
  "_42681_",
  "_42682_",
  "_42683_",
  "_42684_",
  "_42685_",
  "_42686_",
  "_42687_",
  "_42688_",
  "_42689_",
  "_42690_",
  "_42691_",
  "_42692_",
  "_42693_",
  "_42694_",
  "_42695_",
  "_42696_",
  "_42697_",
  "_42698_",
  "_42699_",
  "_42700_",
  "_42701_",
  "_42702_",
  "_42703_",
  "_42704_",
  "_42705_",
  "_42706_",
  "_42707_",
  "_42708_",
  "_42709_",
  "_42710_",
  "_42711_",
  "_42712_",
  "_42713_",
  "_42714_",
  "_42715_",
  "_42716_",
  "_42717_",
  "_42718_",
  "_42719_",
  "_42720_",
  "_42721_",
  "_42722_",
  "_42724_",
  "_42726_",
  "_42728_",
  "_42729_",
  "_42730_",
  "_42731_",
  "_42733_",
  "_42734_",
  "_42735_",
  "_42737_",
  "_42738_",
  "_42739_",
  "_42740_",
  "_42742_",
  "_42743_",
  "_42744_",
  "_42745_",
  "_42746_",
  "_42747_",
  "_42748_",
  "_42749_",
  "_42750_",
  "_42751_",
  "_42752_",
  "_42753_",
  "_42754_",
  "_42755_",
  "_42756_",
  "_42757_",
  "_42758_",
  "_42759_",
  "_42760_",
  "_42761_",
  "_42762_",
  "_42763_",
  "_42764_",
  "_42765_",
  "_42766_",
  "_42767_",
  "_42768_",
  "_42769_",
  "_42770_",
  "_42771_",
  "_42772_",
  "_42773_",
  "_42774_",
  "_42775_",
  "_42776_",
  "_42777_",
  "_42778_",
  "_42779_",
  "_42780_",
  "_42781_",
  "_42782_",
  "_42783_",
  "_42784_",
  "_42785_",
  "_42786_",
  "_42787_",
  "_42788_",
  "_42789_",
  "_42790_",
  "_42791_",
  "_42792_",
  "_42793_",
  "_42794_",
  "_42795_",
  "_42796_",
  "_42797_",
  "_42798_",
  "_42799_",
  "_42800_",
  "_42801_",
  "_42802_",
  "_42803_",
  "_42804_",
  "_42805_",
  "_42806_",
  "_42807_",
  "_42808_",
  "_42809_",
  "_42810_",
  "_42812_",
  "_42813_",
  "_42814_",
  "_42816_",
  "_42817_",
  "_42818_",
  "_42819_",
  "_42821_",
  "_42822_",
  "_42823_",
  "_42824_",
  "_42825_",
  "_42826_",
  "_42827_",
  "_42828_",
  "_42829_",
  "_42830_",
  "_42831_",
  "_42832_",
  "_42833_",
  "_42834_",
  "_42835_",
  "_42836_",
  "_42837_",
  "_42838_",
  "_42839_",
  "_42840_",
  "_42841_",
  "_42842_",
  "_42843_",
  "_42844_",
  "_42845_",
  "_42846_",
  "_42847_",
  "_42848_",
  "_42849_",
  "_42850_",
  "_42851_",
  "_42852_",
  "_42853_",
  "_42854_",
  "_42855_",
  "_42856_",
  "_42857_",
  "_42858_",
  "_42859_",
  "_42860_",
  "_42861_",
  "_42862_",
  "_42863_",
  "_42864_",
  "_42865_",
  "_42866_",
  "_42867_",
  "_42868_",
  "_42869_",
  "_42870_",
  "_42871_",
  "_42872_",
  "_42873_",
  "_42874_",
  "_42875_",
  "_42876_",
  "_42877_",
  "_42878_",
  "_42879_",
  "_42880_",
  "_42881_",
  "_42882_",
  "_42883_",
  "_42884_",
  "_42885_",
  "_42886_",
  "_42887_",
  "_42888_",
  "_42889_",
  "_42890_",
  "_42891_",
  "_42892_",
  "_42893_",
  "_42894_",
  "_42895_",
  "_42896_",
  "_42897_",
  "_42898_",
  "_42899_",
  "_42900_",
  "_42901_",
  "_42902_",
  "_42903_",
  "_42904_",
  "_42905_",
  "_42906_",
  "_42907_",
  "_42908_",
  "_42909_",
  "_42910_",
  "_42911_",
  "_42912_",
  "_42913_",
  "_42914_",
  "_42915_",
  "_42916_",
  "_42917_",
  "_42918_",
  "_42919_",
  "_42920_",
  "_42921_",
  "_42922_",
  "_42923_",
  "_42924_",
  "_42925_",
  "_42926_",
  "_42927_",
  "_42928_",
  "_42929_",
  "_42930_",
  "_42931_",
  "_42932_",
  "_42933_",
  "_42934_",
  "_42935_",
  "_42936_",
  "_42937_",
  "_42938_",
  "_42939_",
  "_42940_",
  "_42941_",
  "_42942_",
  "_42943_",
  "_42944_",
  "_42945_",
  "_42946_",
  "_42947_",
  "_42948_",
  "_42949_",
  "_42950_",
  "_42951_",
  "_42952_",
  "_42953_",
  "_42954_",
  "_42955_",
  "_42956_",
  "_42957_",
  "_42958_",
  "_42959_",
  "_42960_",
  "_42961_",
  "_42962_",
  "_42963_",
  "_42964_",
  "_42965_",
  "_42966_",
  "_42967_",
  "_42968_",
  "_42969_",
  "_42970_",
  "_42971_",
  "_42972_",
  "_42973_",
  "_42974_",
  "_42975_",
  "_42976_",
  "_42977_",
  "_42978_",
  "_42979_",
  "_42980_",
  "_42981_",
  "_42982_",
  "_42983_",
  "_42984_",
  "_42985_",
  "_42986_",
  "_42987_",
  "_42988_",
  "_42989_",
  "_42990_",
  "_42991_",
  "_42992_",
  "_42993_",
  "_42994_",
  "_42995_",
  "_42996_",
  "_42997_",
  "_42998_",
  "_42999_",
  "_43000_",
  "_43001_",
  "_43002_",
  "_43003_",
  "_43004_",
  "_43005_",
  "_43006_",
  "_43007_",
  "_43008_",
  "_43009_",
  "_43010_",
  "_43011_",
  "_43012_",
  "_43013_",
  "_43014_",
  "_43015_",
  "_43016_",
  "_43017_",
  "_43018_",
  "_43019_",
  "_43020_",
  "_43021_",
  "_43022_",
  "_43023_",
  "_43024_",
  "_43025_",
  "_43026_",
  "_43027_",
  "_43028_",
  "_43029_",
  "_43030_",
  "_43031_",
  "_43032_",
  "_43033_",
  "_43034_",
  "_43035_",
  "_43036_",
  "_43037_",
  "_43038_",
  "_43039_",
  "_43040_",
  "_43041_",
  "_43042_",
  "_43043_",
  "_43046_",
  "_43048_",
  "_43050_",
  "_43051_",
  "_43052_",
  "_43054_",
  "_43055_",
  "_43056_",
  "_43057_",
  "_43059_",
  "_43060_",
  "_43061_",
  "_43062_",
  "_43064_",
  "_43065_",
  "_43066_",
  "_43067_",
  "_43068_",
  "_43069_",
  "_43070_",
  "_43071_",
  "_43072_",
  "_43074_",
  "_43075_",
  "_43076_",
  "_43077_",
  "_43078_",
  "_43079_",
  "_43080_",
  "_43081_",
  "_43082_",
  "_43083_",
  "_43085_",
  "_43086_",
  "_43087_",
  "_43088_",
  "_43089_",
  "_43090_",
  "_43091_",
  "_43092_",
  "_43093_",
  "_43094_",
  "_43095_",
  "_43097_",
  "_43099_",
  "_43101_",
  "_43102_",
  "_43103_",
  "_43104_",
  "_43106_",
  "_43107_",
  "_43108_",
  "_43109_",
  "_43110_",
  "_43111_",
  "_43112_",
  "_43113_",
  "_43114_",
  "_43115_",
  "_43116_",
  "_43117_",
  "_43118_",
  "_43119_",
  "_43120_",
  "_43121_",
  "_43123_",
  "_43124_",
  "_43125_",
  "_43126_",
  "_43127_",
  "_43128_",
  "_43129_",
  "_43130_",
  "_43131_",
  "_43132_",
  "_43133_",
  "_43134_",
  "_43135_",
  "_43136_",
  "_43137_",
  "_43138_",
  "_43139_",
  "_43140_",
  "_43141_",
  "_43142_",
  "_43143_",
  "_43144_",
  "_43145_",
  "_43146_",
  "_43147_",
  "_43148_",
  "_43149_",
  "_43150_",
  "_43151_",
  "_43152_",
  "_43153_",
  "_43154_",
  "_43155_",
  "_43156_",
  "_43157_",
  "_43158_",
  "_43159_",
  "_43161_",
  "_43162_",
  "_43163_",
  "_43164_",
  "_43165_",
  "_43166_",
  "_43167_",
  "_43168_",
  "_43169_",
  "_43170_",
  "_43171_",
  "_43172_",
  "_43173_",
  "_43174_",
  "_43175_",
  "_43176_",
  "_43177_",
  "_43178_",
  "_43179_",
  "_43180_",
  "_43181_",
  "_43182_",
  "_43183_",
  "_43184_",
  "_43185_",
  "_43186_",
  "_43187_",
  "_43188_",
  "_43189_",
  "_43190_",
  "_43191_",
  "_43192_",
  "_43193_",
  "_43194_",
  "_43195_",
  "_43196_",
  "_43197_",
  "_43198_",
  "_43199_",
  "_43200_",
  "_43201_",
  "_43202_",
  "_43203_",
  "_43204_",
  "_43205_",
  "_43206_",
  "_43207_",
  "_43208_",
  "_43209_",
  "_43210_",
  "_43211_",
  "_43212_",
  "_43213_",
  "_43214_",
  "_43215_",
  "_43216_",
  "_43217_",
  "_43218_",
  "_43219_",
  "_43220_",
  "_43221_",
  "_43222_",
  "_43223_",
  "_43224_",
  "_43225_",
  "_43226_",
  "_43227_",
  "_43228_",
  "_43229_",
  "_43230_",
  "_43231_",
  "_43232_",
  "_43233_",
  "_43234_",
  "_43235_",
  "_43236_",
  "_43237_",
  "_43238_",
  "_43265_",
  "_43419_",
  "_43420_",
  "_43421_",
  "_43422_",
  "_43423_",
  "_43424_",
  "_43425_",
  "_43426_",
  "_43427_",
  "_43428_",
  "_43429_",
  "_43430_",
  "_43431_",
  "_43587_",
  "_43588_",
  "_43589_",
  "_43590_",
  "_43591_",
  "_43592_",
  "_43593_",
  "_43594_",
  "_43595_",
  "_43596_",
  "_43597_",
  "_43598_",
  "_43599_",
  "_43600_",
  "_43601_",
  "_43602_",
  "_43603_",
  "_43604_",
  "_43605_",
  "_43606_",
  "_43607_",
  "_43608_",
  "_43609_",
  "_43610_",
  "_43611_",
  "_43612_",
  "_43613_",
  "_43614_",
  "_43615_",
  "_43616_",
  "_43617_",
  "_43618_",
  "_43619_",
  "_43620_",
  "_43621_",
  "_43622_",
  "_43623_",
  "_43624_",
  "_43625_",
  "_43626_",
  "_43627_",
  "_43628_",
  "_43629_",
  "_43630_",
  "_43631_",
  "_43632_",
  "_43633_",
  "_43634_",
  "_43635_",
  "_43636_",
  "_43637_",
  "_43638_",
  "_43639_",
  "_43640_",
  "_43641_",
  "_43642_",
  "_43643_",
  "_43644_",
  "_43645_",
  "_43646_",
  "_43648_",
  "_43649_",
  "_43650_",
  "_43651_",
  "_43652_",
  "_43653_",
  "_43654_",
  "_43655_",
  "_43656_",
  "_43657_",
  "_43658_",
  "_43659_",
  "_43660_",
  "_43661_",
  "_43662_",
  "_43663_",
  "_43664_",
  "_43665_",
  "_43666_",
  "_43667_",
  "_43668_",
  "_43669_",
  "_43670_",
  "_43671_",
  "_43672_",
  "_43673_",
  "_43674_",
  "_43675_",
  "_43676_",
  "_43677_",
  "_43678_",
  "_43679_",
  "_43680_",
  "_43681_",
  "_43682_",
  "_43683_",
  "_43684_",
  "_43685_",
  "_43686_",
  "_43687_",
  "_43688_",
  "_43689_",
  "_43690_",
  "_43691_",
  "_43692_",
  "_43693_",
  "_43694_",
  "_43695_",
  "_43696_",
  "_43697_",
  "_43698_",
  "_43699_",
  "_43700_",
  "_43701_",
  "_43702_",
  "_43703_",
  "_43704_",
  "_43705_",
  "_43706_",
  "_43707_",
  "_43708_",
  "_43709_",
  "_43710_",
  "_43711_",
  "_43712_",
  "_43713_",
  "_43714_",
  "_43715_",
  "_43716_",
  "_43717_",
  "_43718_",
  "_43719_",
  "_43720_",
  "_43721_",
  "_43722_",
  "_43723_",
  "_43724_",
  "_43725_",
  "_43726_",
  "_43727_",
  "_43728_",
  "_43729_",
  "_43730_",
  "_43731_",
  "_43732_",
  "_43733_",
  "_43734_",
  "_43735_",
  "_43736_",
  "_43737_",
  "_43738_",
  "_43739_",
  "_43740_",
  "_43741_",
  "_43742_",
  "_43743_",
  "_43744_",
  "_43745_",
  "_43746_",
  "_43747_",
  "_43748_",
  "_43749_",
  "_43750_",
  "_43751_",
  "_43752_",
  "_43753_",
  "_43754_",
  "_43755_",
  "_43756_",
  "_43757_",
  "_43758_",
  "_43759_",
  "_43760_",
  "_43761_",
  "_43762_",
  "_43763_",
  "_43764_",
  "_43765_",
  "_43766_",
  "_43767_",
  "_43768_",
  "_43769_",
  "_43770_",
  "_43771_",
  "_43772_",
  "_43969_",
  "_43971_",
  "_43973_",
  "_43974_",
  "_43975_",
  "_43976_",
  "_43978_",
  "_43979_",
  "_43980_",
  "_43982_",
  "_43983_",
  "_43984_",
  "_43985_",
  "_43986_",
  "_43987_",
  "_43988_",
  "_43989_",
  "_43991_",
  "_43992_",
  "_43993_",
  "_43994_",
  "_43995_",
  "_43996_",
  "_43997_",
  "_43998_",
  "_43999_",
  "_44000_",
  "_44001_",
  "_44002_",
  "_44003_",
  "_44004_",
  "_44005_",
  "_44006_",
  "_44007_",
  "_44008_",
  "_44009_",
  "_44010_",
  "_44011_",
  "_44012_",
  "_44013_",
  "_44014_",
  "_44015_",
  "_44016_",
  "_44017_",
  "_44018_",
  "_44019_",
  "_44020_",
  "_44021_",
  "_44022_",
  "_44023_",
  "_44024_",
  "_44025_",
  "_44026_",
  "_44027_",
  "_44028_",
  "_44029_",
  "_44030_",
  "_44031_",
  "_44032_",
  "_44033_",
  "_44034_",
  "_44035_",
  "_44036_",
  "_44037_",
  "_44038_",
  "_44039_",
  "_44040_",
  "_44041_",
  "_44042_",
  "_44043_",
  "_44044_",
  "_44045_",
  "_44046_",
  "_44047_",
  "_44048_",
  "_44049_",
  "_44050_",
  "_44051_",
  "_44052_",
  "_44053_",
  "_44054_",
  "_44058_",
  "_44195_",
  "_44196_",
  "_44197_",
  "_44198_",
  "_44199_",
  "_44200_",
  "_44201_",
  "_44202_",
  "_44203_",
  "_44204_",
  "_44205_",
  "_44206_",
  "_44207_",
  "_44208_",
  "_44209_",
  "_44210_",
  "_44211_",
  "_44212_",
  "_44213_",
  "_44214_",
  "_44215_",
  "_44216_",
  "_44217_",
  "_44218_",
  "_44219_",
  "_44222_",
  "_44223_",
  "_44224_",
  "_44225_",
  "_44360_",
  "_44363_",
  "_44367_",
  "_44368_",
  "_44369_",
  "_44370_",
  "_44372_",
  "_44373_",
  "_44374_",
  "_44377_",
  "_44378_",
  "_44379_",
  "_44380_",
  "_44381_",
  "_44382_",
  "_44383_",
  "_44384_",
  "_44385_",
  "_44386_",
  "_44387_",
  "_44388_",
  "_44389_",
  "_44391_",
  "_44392_",
  "_44393_",
  "_44395_",
  "_44396_",
  "_44397_",
  "_44398_",
  "_44399_",
  "_44400_",
  "_44401_",
  "_44403_",
  "_44404_",
  "_44405_",
  "_44406_",
  "_44407_",
  "_44408_",
  "_44409_",
  "_44410_",
  "_44411_",
  "_44412_",
  "_44413_",
  "_44414_",
  "_44416_",
  "_44417_",
  "_44418_",
  "_44419_",
  "_44420_",
  "_44421_",
  "_44422_",
  "_44423_",
  "_44424_",
  "_44425_",
  "_44426_",
  "_44428_",
  "_44429_",
  "_44431_",
  "_44432_",
  "_44433_",
  "_44434_",
  "_44435_",
  "_44436_",
  "_44437_",
  "_44438_",
  "_44439_",
  "_44440_",
  "_44441_",
  "_44442_",
  "_44443_",
  "_44444_",
  "_44445_",
  "_44446_",
  "_44447_",
  "_44448_",
  "_44449_",
  "_44450_",
  "_44451_",
  "_44452_",
  "_44453_",
  "_44454_",
  "_44455_",
  "_44456_",
  "_44457_",
  "_44458_",
  "_44459_",
  "_44460_",
  "_44461_",
  "_44462_",
  "_44463_",
  "_44464_",
  "_44465_",
  "_44466_",
  "_44467_",
  "_44468_",
  "_44469_",
  "_44470_",
  "_44471_",
  "_44472_",
  "_44473_",
  "_44474_",
  "_44475_",
  "_44476_",
  "_44477_",
  "_44478_",
  "_44479_",
  "_44480_",
  "_44481_",
  "_44482_",
  "_44483_",
  "_44484_",
  "_44485_",
  "_44486_",
  "_44487_",
  "_44488_",
  "_44489_",
  "_44490_",
  "_44491_",
  "_44492_",
  "_44493_",
  "_44494_",
  "_44495_",
  "_44496_",
  "_44497_",
  "_44498_",
  "_44499_",
  "_44500_",
  "_44501_",
  "_44502_",
  "_44503_",
  "_44504_",
  "_44505_",
  "_44506_",
  "_44507_",
  "_44508_",
  "_44509_",
  "_44510_",
  "_44511_",
  "_44512_",
  "_44513_",
  "_44514_",
  "_44515_",
  "_44516_",
  "_44517_",
  "_44518_",
  "_44519_",
  "_44520_",
  "_44521_",
  "_44522_",
  "_44523_",
  "_44524_",
  "_44525_",
  "_44526_",
  "_44527_",
  "_44528_",
  "_44529_",
  "_44531_",
  "_44532_",
  "_44533_",
  "_44534_",
  "_44535_",
  "_44536_",
  "_44537_",
  "_44538_",
  "_44539_",
  "_44540_",
  "_44541_",
  "_44542_",
  "_44543_",
  "_44544_",
  "_44545_",
  "_44546_",
  "_44547_",
  "_44548_",
  "_44549_",
  "_44550_",
  "_44551_",
  "_44552_",
  "_44553_",
  "_44554_",
  "_44555_",
  "_44556_",
  "_44557_",
  "_44558_",
  "_44559_",
  "_44560_",
  "_44561_",
  "_44562_",
  "_44563_",
  "_44564_",
  "_44565_",
  "_44566_",
  "_44567_",
  "_44568_",
  "_44569_",
  "_44570_",
  "_44571_",
  "_44572_",
  "_44573_",
  "_44574_",
  "_44575_",
  "_44576_",
  "_44577_",
  "_44578_",
  "_44579_",
  "_44580_",
  "_44581_",
  "_44582_",
  "_44583_",
  "_44584_",
  "_44585_",
  "_44586_",
  "_44587_",
  "_44588_",
  "_44589_",
  "_44590_",
  "_44591_",
  "_44592_",
  "_44593_",
  "_44594_",
  "_44595_",
  "_44596_",
  "_44597_",
  "_44598_",
  "_44599_",
  "_44600_",
  "_44601_",
  "_44602_",
  "_44603_",
  "_44604_",
  "_44605_",
  "_44606_",
  "_44607_",
  "_44608_",
  "_44609_",
  "_44610_",
  "_44611_",
  "_44612_",
  "_44613_",
  "_44614_",
  "_44615_",
  "_44616_",
  "_44617_",
  "_44618_",
  "_44619_",
  "_44620_",
  "_44621_",
  "_44622_",
  "_44623_",
  "_44624_",
  "_44625_",
  "_44626_",
  "_44627_",
  "_44628_",
  "_44629_",
  "_44630_",
  "_44631_",
  "_44632_",
  "_44633_",
  "_44634_",
  "_44635_",
  "_44636_",
  "_44637_",
  "_44638_",
  "_44639_",
  "_44640_",
  "_44641_",
  "_44642_",
  "_44643_",
  "_44644_",
  "_44645_",
  "_44646_",
  "_44647_",
  "_44648_",
  "_44649_",
  "_44650_",
  "_44651_",
  "_44652_",
  "_44653_",
  "_44654_",
  "_44655_",
  "_44656_",
  "_44657_",
  "_44658_",
  "_44659_",
  "_44660_",
  "_44661_",
  "_44662_",
  "_44663_",
  "_44664_",
  "_44665_",
  "_44666_",
  "_44667_",
  "_44668_",
  "_44669_",
  "_44670_",
  "_44671_",
  "_44672_",
  "_44673_",
  "_44674_",
  "_44675_",
  "_44676_",
  "_44677_",
  "_44678_",
  "_44679_",
  "_44680_",
  "_44681_",
  "_44682_",
  "_44683_",
  "_44684_",
  "_44685_",
  "_44686_",
  "_44687_",
  "_44688_",
  "_44689_",
  "_44690_",
  "_44691_",
  "_44692_",
  "_44693_",
  "_44694_",
  "_44695_",
  "_44696_",
  "_44697_",
  "_44698_",
  "_44699_",
  "_44700_",
  "_44701_",
  "_44702_",
  "_44703_",
  "_44704_",
  "_44705_",
  "_44706_",
  "_44707_",
  "_44708_",
  "_44709_",
  "_44710_",
  "_44711_",
  "_44712_",
  "_44713_",
  "_44714_",
  "_44715_",
  "_44716_",
  "_44717_",
  "_44718_",
  "_44922_",
  "_44923_",
  "_44924_",
  "_44925_",
  "_44926_",
  "_44927_",
  "_44928_",
  "_44929_",
  "_44930_",
  "_44931_",
  "_44932_",
  "_44933_",
  "_44934_",
  "_44935_",
  "_44937_",
  "_44938_",
  "_44940_",
  "_44942_",
  "_44943_",
  "_44944_",
  "_44945_",
  "_44946_",
  "_44947_",
  "_44948_",
  "_44949_",
  "_44950_",
  "_44951_",
  "_44952_",
  "_44953_",
  "_44954_",
  "_44955_",
  "_44956_",
  "_44957_",
  "_44958_",
  "_44959_",
  "_44960_",
  "_44961_",
  "_44962_",
  "_44963_",
  "_44964_",
  "_44965_",
  "_44966_",
  "_44967_",
  "_44968_",
  "_44969_",
  "_44970_",
  "_44971_",
  "_44972_",
  "_44973_",
  "_45436_",
  "_45437_",
  "_45991_",
  "_45992_",
  "_45993_",
  "_45994_",
  "_45995_",
  "_45996_",
  "_45997_",
  "_45998_",
  "_45999_",
  "_46000_",
  "_46001_",
  "_46002_",
  "_46003_",
  "_46004_",
  "_46005_",
  "_46006_",
  "_46007_",
  "_46008_",
  "_46009_",
  "_46010_",
  "_46011_",
  "_46012_",
  "_46013_",
  "_46014_",
  "_46015_",
  "_46016_",
  "_46017_",
  "_46018_",
  "_46019_",
  "_46122_",
  "_46123_",
  "_46124_",
  "_50422_",
  "_50423_",
  "_50424_",
  "_50425_",
  "_50426_",
  "_50427_",
  "_50428_",
  "_50429_",
  "_50430_",
  "_50431_",
  "_50432_",
  "_50433_",
  "_50434_",
  "_50435_",
  "_50436_",
  "_50502_",
  "_50503_",
  "_50504_",
  "_50505_",
  "_50506_",
  "_50507_",
  "_50508_",
  "_50509_",
  "_50510_",
  "_50511_",
  "_50512_",
  "_50513_",
  "_50514_",
  "_50515_",
  "_50516_",
  "_50517_",
  "_50518_",
  "_50519_",
  "_50520_",
  "_50521_",
  "_50522_",
  "_50523_",
  "_50524_",
  "_50525_",
  "_50526_",
  "_50527_",
  "_50528_",
  "_50529_",
  "_50530_",
  "_50531_",
  "_50532_",
  "_50533_",
  "_50534_",
  "_50535_",
  "_50536_",
  "_50537_",
  "_50538_",
  "_50539_",
  "_50540_",
  "_50541_",
  "_50542_",
  "_50543_",
  "_50544_",
  "_50545_",
  "_50546_",
  "_50547_",
  "_50548_",
  "_50549_",
  "_50550_",
  "_50551_",
  "_50552_",
  "_50553_",
  "_50554_",
  "_50555_",
  "_50556_",
  "_50557_",
  "_50558_",
  "_50559_",
  "_50560_",
  "_50561_",
  "_50562_",
  "_50563_",
  "_50564_",
  "_50565_",
  "_50566_",
  "_50567_",
  "_50568_",
  "_50569_",
  "_50570_",
  "_50571_",
  "_50572_",
  "_50573_",
  "_50574_",
  "_50575_",
  "_50576_",
  "_50577_",
  "_50655_",
  "_50656_",
  "_50657_",
  "_50658_",
  "_50659_",
  "_50660_",
  "_50661_",
  "_50662_",
  "_50663_",
  "_50664_",
  "_50665_",
  "_50666_",
  "_50667_",
  "_50668_",
  "_50669_",
  "_50670_",
  "_50671_",
  "_50672_",
  "_50673_",
  "_50674_",
  "_50675_",
  "_50676_",
  "_50677_",
  "_50678_",
  "_50679_",
  "_50680_",
  "_50681_",
  "_50682_",
  "_50683_",
  "_50684_",
  "_50685_",
  "_50686_",
  "_50687_",
  "_50688_",
  "_50689_",
  "_50690_",
  "_50691_",
  "_50692_",
  "_50693_",
  "_50694_",
  "_50695_",
  "_50696_",
  "_50697_",
  "_50698_",
  "_50699_",
  "_50700_",
  "_50701_",
  "_50702_",
  "_50703_",
  "_50704_",
  "_50705_",
  "_50706_",
  "_50707_",
  "_50708_",
  "_50709_",
  "_50710_",
  "_50711_",
  "_50712_",
  "_50713_",
  "_50714_",
  "_50715_",
  "_50716_",
  "_50717_",
  "_50718_",
  "_50719_",
  "_50720_",
  "_50721_",
  "_50722_",
  "place2614",
  "place2615",
  "place2937",
  "place3598",
  "place3599",
  "place3600",
  "place3601",
  "place3602",
  "place3603",
  "place3604",
  "place3605",
  "u_detector.g_antenna[0].product6[37]_reg",
  "u_detector.g_antenna[0].product6[38]_reg",
  "u_detector.g_antenna[0].product6[39]_reg",
  "u_detector.g_antenna[0].product_high5[0]_reg",
  "u_detector.g_antenna[0].product_high5[10]_reg",
  "u_detector.g_antenna[0].product_high5[11]_reg",
  "u_detector.g_antenna[0].product_high5[12]_reg",
  "u_detector.g_antenna[0].product_high5[13]_reg",
  "u_detector.g_antenna[0].product_high5[14]_reg",
  "u_detector.g_antenna[0].product_high5[15]_reg",
  "u_detector.g_antenna[0].product_high5[16]_reg",
  "u_detector.g_antenna[0].product_high5[17]_reg",
  "u_detector.g_antenna[0].product_high5[18]_reg",
  "u_detector.g_antenna[0].product_high5[19]_reg",
  "u_detector.g_antenna[0].product_high5[1]_reg",
  "u_detector.g_antenna[0].product_high5[20]_reg",
  "u_detector.g_antenna[0].product_high5[21]_reg",
  "u_detector.g_antenna[0].product_high5[22]_reg",
  "u_detector.g_antenna[0].product_high5[23]_reg",
  "u_detector.g_antenna[0].product_high5[24]_reg",
  "u_detector.g_antenna[0].product_high5[25]_reg",
  "u_detector.g_antenna[0].product_high5[26]_reg",
  "u_detector.g_antenna[0].product_high5[27]_reg",
  "u_detector.g_antenna[0].product_high5[28]_reg",
  "u_detector.g_antenna[0].product_high5[29]_reg",
  "u_detector.g_antenna[0].product_high5[2]_reg",
  "u_detector.g_antenna[0].product_high5[30]_reg",
  "u_detector.g_antenna[0].product_high5[31]_reg",
  "u_detector.g_antenna[0].product_high5[32]_reg",
  "u_detector.g_antenna[0].product_high5[33]_reg",
  "u_detector.g_antenna[0].product_high5[34]_reg",
  "u_detector.g_antenna[0].product_high5[35]_reg",
  "u_detector.g_antenna[0].product_high5[3]_reg",
  "u_detector.g_antenna[0].product_high5[4]_reg",
  "u_detector.g_antenna[0].product_high5[5]_reg",
  "u_detector.g_antenna[0].product_high5[6]_reg",
  "u_detector.g_antenna[0].product_high5[7]_reg",
  "u_detector.g_antenna[0].product_high5[8]_reg",
  "u_detector.g_antenna[0].product_high5[9]_reg",
  "u_detector.g_antenna[1].product6[37]_reg",
  "u_detector.g_antenna[1].product6[38]_reg",
  "u_detector.g_antenna[1].product6[39]_reg",
  "u_detector.g_antenna[1].product_high5[0]_reg",
  "u_detector.g_antenna[1].product_high5[10]_reg",
  "u_detector.g_antenna[1].product_high5[11]_reg",
  "u_detector.g_antenna[1].product_high5[12]_reg",
  "u_detector.g_antenna[1].product_high5[13]_reg",
  "u_detector.g_antenna[1].product_high5[14]_reg",
  "u_detector.g_antenna[1].product_high5[15]_reg",
  "u_detector.g_antenna[1].product_high5[16]_reg",
  "u_detector.g_antenna[1].product_high5[17]_reg",
  "u_detector.g_antenna[1].product_high5[18]_reg",
  "u_detector.g_antenna[1].product_high5[19]_reg",
  "u_detector.g_antenna[1].product_high5[1]_reg",
  "u_detector.g_antenna[1].product_high5[20]_reg",
  "u_detector.g_antenna[1].product_high5[21]_reg",
  "u_detector.g_antenna[1].product_high5[22]_reg",
  "u_detector.g_antenna[1].product_high5[23]_reg",
  "u_detector.g_antenna[1].product_high5[24]_reg",
  "u_detector.g_antenna[1].product_high5[25]_reg",
  "u_detector.g_antenna[1].product_high5[26]_reg",
  "u_detector.g_antenna[1].product_high5[27]_reg",
  "u_detector.g_antenna[1].product_high5[28]_reg",
  "u_detector.g_antenna[1].product_high5[29]_reg",
  "u_detector.g_antenna[1].product_high5[2]_reg",
  "u_detector.g_antenna[1].product_high5[30]_reg",
  "u_detector.g_antenna[1].product_high5[31]_reg",
  "u_detector.g_antenna[1].product_high5[32]_reg",
  "u_detector.g_antenna[1].product_high5[33]_reg",
  "u_detector.g_antenna[1].product_high5[34]_reg",
  "u_detector.g_antenna[1].product_high5[35]_reg",
  "u_detector.g_antenna[1].product_high5[3]_reg",
  "u_detector.g_antenna[1].product_high5[4]_reg",
  "u_detector.g_antenna[1].product_high5[5]_reg",
  "u_detector.g_antenna[1].product_high5[6]_reg",
  "u_detector.g_antenna[1].product_high5[7]_reg",
  "u_detector.g_antenna[1].product_high5[8]_reg",
  "u_detector.g_antenna[1].product_high5[9]_reg",
]
