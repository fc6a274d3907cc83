# ============================================================================
# cci_strip_eco1.toml : sign-off of the release 1.2 ECO, second outline
# ============================================================================
include = ["signoff/cci.limits.toml", "signoff/cci_common.toml", "signoff/cci_strip_power.toml"]
design  = "eco/design.json"

[files]
synth = "build/cci_strip_eco1/synth.v"
def   = "build/cci_strip_eco1/final.def"
gds   = "build/cci_strip_eco1/cci_strip_eco1.gds"

# ----------------------------------------------------------------------------
# Held from release 1.1
# ----------------------------------------------------------------------------
[frozen]
start  = "build/cci_strip/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
    '_141042_', '_141043_', '_141093_', '_141094_', '_141095_', '_141096_', '_141101_', '_141102_', '_141103_',
    '_141104_', '_141105_', '_141106_', '_141107_', '_141108_', '_141109_', '_141111_', '_141112_', '_141113_',
    '_141114_', '_141115_', '_141116_', '_141117_', '_141118_', '_141119_', '_141120_', '_141121_', '_141122_',
    '_141123_', '_141131_', '_141135_', '_141137_', '_141140_', '_141144_', '_141145_', '_141146_', '_141148_',
    '_141152_', '_141637_', '_141638_', '_144937_', '_144938_', '_144939_', '_144940_', '_144941_', '_144943_',
    '_144944_', '_144946_', '_147470_', '_147511_', '_147518_', '_148482_', '_148511_', '_148512_', '_148513_',
    '_148514_', '_148515_', '_148516_', '_154880_', '_154881_', '_154899_', '_154936_', '_154947_', '_154975_',
    '_154994_', '_154995_', '_154996_', '_154997_', '_154998_', '_154999_', '_155000_', '_155001_', '_155002_',
    '_155008_', '_155009_', '_155010_', '_155011_', '_155012_', '_155013_', '_155015_', '_155016_', '_155017_',
    '_155018_', '_155019_', '_155020_', '_155021_', '_155022_', '_155025_', '_155050_', '_155100_', '_163545_',
    '_163546_', '_163547_', '_163548_', '_163549_', '_163550_', '_163551_', '_163552_', '_163553_', '_163705_',
    '_163706_', '_163710_', '_163711_', '_163724_', '_163748_', '_163750_', '_163751_', '_163754_', '_163788_',
    '_163820_', '_163821_', '_163826_', '_163827_', '_163828_', '_163829_', '_163830_', '_163831_', '_163835_',
    '_163836_', '_163837_', '_163846_', '_163850_', '_163852_', '_163853_', '_163869_', '_163870_', '_163871_',
    '_163872_', '_163874_', '_163875_', '_163877_', '_163878_', '_163879_', '_163880_', '_163881_', '_163882_',
    '_163890_', '_163891_', '_163892_', '_163938_', '_163939_', '_163984_', '_164048_', '_164049_', '_164050_',
    '_164060_', '_164063_', '_164064_', '_164065_', '_164071_', '_164076_', '_164077_', '_164079_', '_164080_',
    '_164081_', '_164103_', '_164104_', '_164105_', '_164106_', '_164110_', '_164112_', '_164115_', '_164124_',
    '_164129_', '_164131_', '_164132_', '_164140_', '_164142_', '_164143_', '_164144_', '_164145_', '_164271_',
    '_164273_', '_164275_', '_164276_', '_164277_', '_164278_', '_164280_', '_164282_', '_164283_', '_164285_',
    '_164307_', '_164308_', '_164309_', '_164324_', '_164325_', '_164326_', '_164327_', '_164328_', '_164329_',
    '_164337_', '_164341_', '_164344_', '_164345_', '_164346_', '_164351_', '_164353_', '_164363_', '_164364_',
    '_164365_', '_164366_', '_164367_', '_164368_', '_164446_', '_164453_', '_164478_', '_164479_', '_164480_',
    '_164481_', '_164482_', '_164483_', '_164485_', '_164637_', '_170245_', '_170249_', '_170263_', '_170268_',
    '_170270_', '_170271_', '_170272_', '_170273_', '_170274_', '_170275_', '_170276_', '_170277_', '_170278_',
    '_170279_', '_170280_', '_170281_', '_170282_', '_170285_', '_170288_', '_170293_', '_170294_', '_170297_',
    '_170300_', '_170301_', '_170303_', '_170304_', '_170305_', '_170306_', '_170307_', '_170311_', '_170312_',
    '_170313_', '_170315_', '_170316_', '_170322_', '_170323_', '_170324_', '_170327_', '_170328_', '_170329_',
    '_170330_', '_170332_', '_170344_', '_170345_', '_170346_', '_170363_', '_170364_', '_170373_', '_172184_',
    '_172185_', '_172186_', '_172187_', '_172188_', '_172189_', '_172190_', '_172191_', '_172192_', '_172193_',
    '_172233_', '_177720_', '_177790_', '_180551_', '_180612_', '_180613_', '_180620_', '_181628_', '_181629_',
    '_181630_', '_181633_', '_181635_', '_181647_', '_181658_', '_181659_', '_181661_', '_181667_', '_181672_',
    '_181685_', '_181692_', '_181709_', '_181715_', '_181717_', '_181718_', '_181719_', '_181720_', '_181721_',
    '_181722_', '_181723_', '_181724_', '_181727_', '_181728_', '_181729_', '_181730_', '_181731_', '_181732_',
    '_181733_', '_181734_', '_181735_', '_181736_', '_181737_', '_181739_', '_181748_', '_181749_', '_181757_',
    '_181761_', '_181762_', '_181763_', '_181765_', '_181766_', '_181767_', '_181769_', '_181770_', '_181771_',
    '_181772_', '_181773_', '_181776_', '_181777_', '_181778_', '_182091_', '_182092_', '_184329_', '_184331_',
    '_184332_', '_184736_', '_184737_', '_184738_', '_184739_', '_185342_', '_185343_', '_185345_', '_185346_',
    '_185351_', '_185361_', '_185403_', '_185405_', '_185407_', '_185410_', '_185430_', '_185438_', '_185440_',
    '_185441_', '_185445_', '_185454_', '_185455_', '_185456_', '_185457_', '_185459_', '_185587_', '_185588_',
    '_185621_', '_185645_', '_185647_', '_185659_', '_185665_', '_185666_', '_185667_', '_185668_', '_185669_',
    '_185670_', '_185671_', '_185676_', '_185677_', '_185678_', '_185679_', '_185680_', '_185681_', '_185682_',
    '_185686_', '_185698_', '_185699_', '_185826_', '_185828_', '_185837_', '_185841_', '_185842_', '_185901_',
    '_185906_', '_185907_', '_185908_', '_185909_', '_185910_', '_185911_', '_185916_', '_185917_', '_185922_',
    '_186143_', '_186147_', '_190295_', '_190889_', '_190914_', '_190915_', '_190924_', '_190925_', '_190926_',
    '_195941_', '_198788_', '_199916_', '_199917_', '_199933_', '_199934_', '_199935_', '_199936_', '_200109_',
    '_200110_', '_202223_', '_202249_', '_202344_', '_202345_', '_202346_', '_202347_', '_202348_', '_202349_',
    '_202350_', '_202351_', '_202352_', '_202353_', '_202354_', '_202355_', '_202375_', '_202376_', '_202377_',
    '_202379_', '_202388_', '_202389_', '_202398_', '_202399_', '_202401_', '_202402_', '_202403_', '_202404_',
    '_202405_', '_202406_', '_202407_', '_202408_', '_202409_', '_202410_', '_202411_', '_202412_', '_202413_',
    '_202414_', '_202415_', '_202416_', '_202417_', '_202420_', '_202421_', '_202422_', '_202423_', '_202424_',
    '_202425_', '_202426_', '_202427_', '_202428_', '_202429_', '_202430_', '_202431_', '_202432_', '_202433_',
    '_202434_', '_202435_', '_202448_', '_202449_', '_202450_', '_202451_', '_202452_', '_202453_', '_202454_',
    '_202455_', '_202456_', '_202457_', '_202458_', '_202459_', '_202460_', '_202462_', '_202463_', '_202464_',
    '_202465_', '_202749_', '_202755_', '_202756_', '_202757_', '_202758_', '_202759_', '_202760_', '_202761_',
    '_202762_', '_202763_', '_202764_', '_202765_', '_202766_', '_202768_', '_202769_', '_202770_', '_202771_',
    '_202772_', '_202773_', '_202774_', '_202775_', '_202776_', '_202777_', '_202778_', '_202779_', '_202780_',
    '_202781_', '_202782_', '_202783_', '_202784_', '_202785_', '_202786_', '_202787_', '_202788_', '_202789_',
    '_202790_', '_202791_', '_202792_', '_202793_', '_202794_', '_202795_', '_202796_', '_202797_', '_202798_',
    '_202799_', '_202963_', '_202964_', '_202965_', '_202968_', '_202969_', '_202970_', '_202971_', '_202983_',
    '_202984_', '_203061_', '_209199_', '_209200_', '_209203_', '_211836_', '_214224_', '_216870_', '_216883_',
    '_216885_', '_216916_', '_217093_', '_217300_', '_217301_', '_217302_', '_217303_', '_217304_', '_217357_',
    '_217358_', '_217384_', '_217393_', '_217394_', '_217395_', '_217396_', '_217397_', '_217398_', '_217399_',
    '_217400_', '_217401_', '_217402_', '_217403_', '_217404_', '_217405_', '_217406_', '_217407_', '_217408_',
    '_217409_', '_217410_', '_217411_', '_217412_', '_217413_', '_217414_', '_217415_', '_217416_', '_217417_',
    '_217418_', '_217419_', '_217420_', '_217421_', '_217422_', '_217423_', '_217424_', '_217425_', '_217426_',
    '_217427_', '_217428_', '_217429_', '_217430_', '_217431_', '_217432_', '_217433_', '_217434_', '_217435_',
    '_217436_', '_217437_', '_217438_', '_217439_', '_217440_', '_217441_', '_217442_', '_217443_', '_217444_',
    '_217445_', '_217446_', '_217447_', '_217448_', '_217449_', '_217450_', '_217451_', '_217452_', '_217453_',
    '_217454_', '_217455_', '_217456_', '_217457_', '_217458_', '_217459_', '_217460_', '_217461_', '_217462_',
    '_217463_', '_217464_', '_217465_', '_217466_', '_217467_', '_217468_', '_217469_', '_217470_', '_217471_',
    '_217473_', '_217600_', '_217601_', '_217602_', '_217603_', '_217604_', '_217632_', '_217633_', '_217634_',
    '_217635_', '_217639_', '_217640_', '_217641_', '_217671_', '_217672_', '_217673_', '_217674_', '_217675_',
    '_217676_', '_217677_', '_217678_', '_217679_', '_217680_', '_217681_', '_217682_', '_217709_', '_217731_',
    '_217732_', '_217746_', '_217747_', '_217748_', '_217750_', '_217751_', '_217752_', '_217753_', '_217776_',
    '_217836_', '_223261_', '_223270_', '_223309_', '_225212_', '_225213_', '_225214_', '_225215_', '_225216_',
    '_225219_', '_225221_', '_225223_', '_225225_', '_225226_', '_225227_', '_225228_', '_225229_', '_225230_',
    '_225231_', '_225232_', '_225233_', '_225234_', '_225235_', '_225236_', '_225237_', '_225238_', '_225239_',
    '_225240_', '_225241_', '_225244_', '_225245_', '_225246_', '_225247_', '_225248_', '_225249_', '_225250_',
    '_225251_', '_225252_', '_225253_', '_225254_', '_225273_', '_228528_', '_228533_', '_228534_', '_228535_',
    '_228576_', '_228577_', '_228579_', '_228651_', '_228652_', '_228653_', '_228654_', '_228875_', '_228876_',
    '_228877_', '_228878_', '_228879_', '_228880_', '_228881_', '_228882_', '_228883_', '_228884_', '_228885_',
    '_228886_', '_228887_', '_228888_', '_228891_', '_228892_', '_228893_', '_228894_', '_228904_', '_228905_',
    '_228906_', '_228907_', '_228908_', '_228909_', '_228910_', '_228911_', '_228912_', '_228913_', '_228914_',
    '_228915_', '_228916_', '_228917_', '_228980_', '_228981_', '_234617_', '_234932_', '_234933_', '_234934_',
    '_234956_', '_234957_', '_235963_', '_237085_', '_237086_', '_237089_', '_237097_', '_237099_', '_237100_',
    '_237101_', '_237102_', '_237103_', '_237104_', '_237105_', '_237106_', '_237107_', '_237108_', '_237109_',
    '_237110_', '_237111_', '_237112_', '_238390_', '_238391_', '_238392_', '_238393_', '_238394_', '_238395_',
    '_238396_', '_238397_', '_238398_', '_238399_', '_238409_', '_238410_', '_238411_', '_238412_', '_238414_',
    '_238415_', '_238416_', '_238417_', '_238418_', '_238424_', '_238425_', '_238426_', '_238427_', '_238428_',
    '_238429_', '_238430_', '_238431_', '_238432_', '_238433_', '_238434_', '_238435_', '_238448_', '_238495_',
    '_238496_', '_238505_', '_238506_', '_238519_', '_238520_', '_238600_', '_238601_', '_238602_', '_238603_',
    '_238623_', '_238624_', '_238684_', '_238707_', '_238708_', '_238709_', '_238710_', '_238711_', '_238712_',
    '_238713_', '_238714_', '_238715_', '_238716_', '_238717_', '_238718_', '_238719_', '_238720_', '_238721_',
    '_238727_', '_238732_', '_238733_', '_238734_', '_238735_', '_238736_', '_238737_', '_238772_', '_238938_',
    '_238939_', '_242655_', '_244182_', '_244183_', '_244240_', '_244977_', '_244978_', '_244979_', '_244980_',
    '_244981_', '_244982_', '_244983_', '_244984_', '_244985_', '_244986_', '_244987_', '_244988_', '_245001_',
    '_245002_', '_245003_', '_245004_', '_245005_', '_245006_', '_245007_', '_245008_', '_245009_', '_245010_',
    '_245013_', '_245014_', '_245015_', '_245016_', '_245017_', '_245018_', '_245019_', '_245020_', '_245033_',
    '_245034_', '_245035_', '_245036_', '_245037_', '_245038_', '_245039_', '_245047_', '_245048_', '_245049_',
    '_245050_', '_245051_', '_245052_', '_245053_', '_245054_', '_245055_', '_245056_', '_245057_', '_245058_',
    '_245059_', '_245060_', '_245073_', '_245075_', '_245076_', '_245077_', '_245078_', '_245079_', '_245080_',
    '_245081_', '_245082_', '_245083_', '_245084_', '_245128_', '_245129_', '_245134_', '_245135_', '_245136_',
    '_245137_', '_245138_', '_245139_', '_245140_', '_245141_', '_245168_', '_245181_', '_245207_', '_245208_',
    '_245209_', '_245210_', '_245211_', '_245212_', '_245213_', '_245214_', '_245215_', '_245216_', '_245217_',
    '_245218_', '_245219_', '_245220_', '_245221_', '_245222_', '_245223_', '_245224_', '_245225_', '_245226_',
    '_245227_', '_245228_', '_247739_', '_247740_', '_247741_', '_247780_', '_247790_', '_248784_', '_248785_',
    '_248786_', '_248787_', '_248788_', '_248789_', '_248790_', '_248793_', '_248794_', '_248795_', '_248796_',
    '_248797_', '_248798_', '_248799_', '_248800_', '_248801_', '_248802_', '_248803_', '_248804_', '_248805_',
    '_249431_', '_249433_', '_249434_', '_249435_', '_249436_', '_249437_', '_249438_', '_249439_', '_249459_',
    '_249460_', '_249499_', '_249500_', '_249501_', '_249502_', '_249503_', '_249504_', '_249505_', '_249506_',
    '_249507_', '_249508_', '_249509_', '_249510_', '_249523_', '_253305_', '_253306_', '_253307_', '_253308_',
    '_253309_', '_253310_', '_253311_', '_253312_', '_253313_', '_253314_', '_253315_', '_253316_', '_253317_',
    '_253318_', '_253321_', '_253326_', '_253327_', '_253328_', '_253329_', '_253330_', '_255753_', '_255754_',
    '_255755_', '_255756_', '_255757_', '_255758_', '_255759_', '_255761_', '_255762_', '_255763_', '_255764_',
    '_255765_', '_255766_', '_255777_', '_255779_', '_257470_', '_257471_', '_257472_', 'fanout86626',
    'fanout86629', 'fanout86632', 'fanout86633', 'fanout87172', 'fanout87182', 'fanout87183', 'fanout87184',
    'fanout87189', 'fanout87194', 'fanout87195', 'fanout87198', 'rebuffer93190', 'rebuffer93753', 'rebuffer95821',
    'fanout102391', 'fanout102392', 'fanout102393', 'fanout102497', 'fanout102592',
]
reason = "release 1.2 changes the logic of the reconstruction unit on the routed layout of release 1.1; the listed cells are the old cones and flops that the patch removes (the removed lines of eco_changes.rpt), among them the gates of the reference and estimate sums, whose cones are rebuilt from the patched synthesis; its new cells, named eco1_*, stand on free sites"
