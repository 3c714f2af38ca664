# ------------------------------------------------------------------
# otc_eco.toml : sign-off configuration of the otc late change
# ------------------------------------------------------------------

include = "signoff/otc.limits.toml"

# make eco-tree writes this description of the patched copy, whose
# paths count from the project's root
design  = "$eco_build/design.json"

# axi_clk is divided from core_clk outside the block and arrives in phase
related_clocks = [["core_clk", "axi_clk"]]

# Trials give other folders with -D
[vars]
eco_build = "build/otc_eco"
eco_start = "build/otc/final/otc.odb"
func_sdc  = "constraints/otc_func.sdc"

[files]
synth = "$eco_build/synth/otc.v"
odb   = "$eco_build/final/otc.odb"
gds   = "$eco_build/final/otc.gds"

# ------------------------------------------------------------------
# frozen layout
# ------------------------------------------------------------------

# The cells that the change leaves without loads are removed, and each
# run lists them in eco.rpt in the form that except takes. The except
# list below is written by scripts/eco_frozen_except.py from eco.rpt:
# make eco-signoff writes it from its own run's report before sign-off.
# The committed list is run 28's, which run 31 wrote again unchanged.
[frozen]
start  = "$eco_start"
keep   = ["pins", "pin_order", "outline", "placement"]
except = [
    "_68549_",
    "_68847_",
    "_68852_",
    "_68853_",
    "_68854_",
    "_68857_",
    "_68858_",
    "_68874_",
    "_68875_",
    "_68876_",
    "_68882_",
    "_68883_",
    "_68884_",
    "_68892_",
    "_68893_",
    "_68895_",
    "_68896_",
    "_68897_",
    "_68898_",
    "_68899_",
    "_68903_",
    "_68911_",
    "_68912_",
    "_68913_",
    "_68914_",
    "_68915_",
    "_68916_",
    "_68917_",
    "_68918_",
    "_68920_",
    "_68921_",
    "_68923_",
    "_68931_",
    "_68932_",
    "_68933_",
    "_68935_",
    "_68936_",
    "_68937_",
    "_68938_",
    "_68939_",
    "_68941_",
    "_68949_",
    "_68950_",
    "_68951_",
    "_68953_",
    "_68954_",
    "_68955_",
    "_68956_",
    "_68957_",
    "_68958_",
    "_68959_",
    "_68960_",
    "_68966_",
    "_68974_",
    "_68976_",
    "_68977_",
    "_68978_",
    "_68979_",
    "_68980_",
    "_68981_",
    "_68984_",
    "_68992_",
    "_68993_",
    "_68994_",
    "_68995_",
    "_68996_",
    "_68997_",
    "_68998_",
    "_69001_",
    "_69010_",
    "_69011_",
    "_69012_",
    "_69013_",
    "_69014_",
    "_69015_",
    "_69016_",
    "_69017_",
    "_69025_",
    "_69026_",
    "_69029_",
    "_69030_",
    "_69031_",
    "_69032_",
    "_69033_",
    "_69040_",
    "_69048_",
    "_69050_",
    "_69051_",
    "_69052_",
    "_69053_",
    "_69054_",
    "_69055_",
    "_69056_",
    "_69059_",
    "_69067_",
    "_69068_",
    "_69069_",
    "_69070_",
    "_69071_",
    "_69072_",
    "_69073_",
    "_69076_",
    "_69085_",
    "_69086_",
    "_69087_",
    "_69088_",
    "_69089_",
    "_69090_",
    "_69091_",
    "_69092_",
    "_69093_",
    "_69094_",
    "_69096_",
    "_69105_",
    "_69106_",
    "_69107_",
    "_69108_",
    "_69109_",
    "_69110_",
    "_69111_",
    "_69115_",
    "_69128_",
    "_69129_",
    "_69130_",
    "_69131_",
    "_69132_",
    "_69133_",
    "_69134_",
    "_69135_",
    "_69136_",
    "_69138_",
    "_69139_",
    "_69148_",
    "_69150_",
    "_69151_",
    "_69152_",
    "_69153_",
    "_69154_",
    "_69155_",
    "_69156_",
    "_69157_",
    "_69159_",
    "_69168_",
    "_69169_",
    "_69170_",
    "_69171_",
    "_69172_",
    "_69173_",
    "_69175_",
    "_69176_",
    "_69177_",
    "_69178_",
    "_69186_",
    "_69188_",
    "_69189_",
    "_69190_",
    "_69191_",
    "_69193_",
    "_69194_",
    "_69197_",
    "_69206_",
    "_69207_",
    "_69208_",
    "_69209_",
    "_69210_",
    "_69211_",
    "_69212_",
    "_69213_",
    "_69214_",
    "_69215_",
    "_69218_",
    "_69228_",
    "_69229_",
    "_69230_",
    "_69232_",
    "_69233_",
    "_69234_",
    "_69235_",
    "_69238_",
    "_69246_",
    "_69247_",
    "_69248_",
    "_69249_",
    "_69250_",
    "_69251_",
    "_69252_",
    "_69254_",
    "_69255_",
    "_69257_",
    "_69266_",
    "_69269_",
    "_69270_",
    "_69271_",
    "_69272_",
    "_69273_",
    "_69274_",
    "_69280_",
    "_69423_",
    "_69424_",
    "_69425_",
    "_69426_",
    "_69427_",
    "_69428_",
    "_69430_",
    "_69431_",
    "_69432_",
    "_69433_",
    "_69434_",
    "_69436_",
    "_69448_",
    "_69449_",
    "_69452_",
    "_69453_",
    "_69455_",
    "_69457_",
    "_69458_",
    "_69459_",
    "_69460_",
    "_69461_",
    "_69616_",
    "_69618_",
    "_69620_",
    "_69621_",
    "_69622_",
    "_69623_",
    "_69624_",
    "_69625_",
    "_69626_",
    "_69627_",
    "_69709_",
    "_69710_",
    "_69711_",
    "_69712_",
    "_69714_",
    "_69715_",
    "_69716_",
    "_69718_",
    "_69719_",
    "_69738_",
    "_69739_",
    "_69741_",
    "_69742_",
    "_69744_",
    "_69745_",
    "_69746_",
    "_69747_",
    "_69748_",
    "_69750_",
    "_69751_",
    "_69766_",
    "_69767_",
    "_69768_",
    "_69769_",
    "_69770_",
    "_69771_",
    "_69773_",
    "_69774_",
    "_69780_",
    "_69805_",
    "_69806_",
    "_69807_",
    "_69808_",
    "_69809_",
    "_69810_",
    "_69811_",
    "_69812_",
    "_69813_",
    "_69814_",
    "_69815_",
    "_69825_",
    "_69826_",
    "_69827_",
    "_69828_",
    "_69829_",
    "_69830_",
    "_69832_",
    "_69834_",
    "_69836_",
    "_69845_",
    "_69846_",
    "_69847_",
    "_69848_",
    "_69849_",
    "_69851_",
    "_69852_",
    "_69853_",
    "_69854_",
    "_69856_",
    "_69867_",
    "_69868_",
    "_69869_",
    "_69870_",
    "_69871_",
    "_69872_",
    "_69873_",
    "_69874_",
    "_69875_",
    "_69876_",
    "_69909_",
    "_69945_",
    "_70098_",
    "_70099_",
    "_70100_",
    "_80054_",
    "_80055_",
    "_80056_",
    "_80057_",
    "_80059_",
    "_80066_",
    "_80070_",
    "_80074_",
    "_80075_",
    "_80076_",
    "_80077_",
    "_80078_",
    "_80079_",
    "_80080_",
    "_80081_",
    "_80083_",
    "_80085_",
    "_80086_",
    "_80087_",
    "_80088_",
    "_80089_",
    "_80090_",
    "_86048_",
    "_86050_",
    "_86052_",
    "_91960_",
    "_92014_",
    "_92184_",
    "_92320_",
    "_92321_",
    "_92322_",
    "_92334_",
    "_92335_",
    "_92337_",
    "_92338_",
    "_92369_",
    "_92370_",
    "_92371_",
    "_92372_",
    "_92373_",
    "_92393_",
    "_92394_",
    "_92395_",
    "_92396_",
    "_92397_",
    "_92398_",
    "_92399_",
    "_92400_",
    "_92401_",
    "_92423_",
    "_92424_",
    "_92425_",
    "_92426_",
    "_92427_",
    "_92428_",
    "_92429_",
    "_92430_",
    "_92437_",
    "_92438_",
    "_92439_",
    "_92440_",
    "_92441_",
    "_92444_",
    "_92445_",
    "_92446_",
    "_92447_",
    "_92448_",
    "_92449_",
    "_92450_",
    "_92451_",
    "_92465_",
    "_92466_",
    "_92467_",
    "_92468_",
    "_92469_",
    "_92470_",
    "_92471_",
    "_92472_",
    "_92473_",
    "_92933_",
    "_92934_",
    "_92935_",
    "_92936_",
    "_92937_",
    "_92938_",
    "_92939_",
    "_92940_",
    "_92941_",
    "_92949_",
    "_92950_",
    "_92951_",
    "_92952_",
    "_92953_",
    "_92954_",
    "_92955_",
    "_92956_",
    "_92957_",
    "_92960_",
    "_92963_",
    "_92964_",
    "_92965_",
    "_92966_",
    "_92967_",
    "_92970_",
    "_92971_",
    "_92972_",
    "_92973_",
    "_92974_",
    "_92975_",
    "_92985_",
    "_92986_",
    "_92987_",
    "_92988_",
    "_92989_",
    "_92997_",
    "_92998_",
    "_92999_",
    "_93000_",
    "_93001_",
    "_93002_",
    "_93018_",
    "_93019_",
    "_93020_",
    "_93021_",
    "_93022_",
    "_93023_",
    "_93028_",
    "_93029_",
    "_93030_",
    "_93031_",
    "_93032_",
    "_93033_",
    "_93034_",
    "_93480_",
    "_93481_",
    "_93482_",
    "_93483_",
    "_93484_",
    "_93485_",
    "_93486_",
    "_93494_",
    "_93495_",
    "_93496_",
    "_93497_",
    "_93498_",
    "_93499_",
    "_93516_",
    "_93517_",
    "_93518_",
    "_93519_",
    "_93520_",
    "_93534_",
    "_93535_",
    "_93537_",
    "_93538_",
    "_93539_",
    "_93540_",
    "_93545_",
    "_93546_",
    "_93547_",
    "_93548_",
    "_93549_",
    "_93550_",
    "_93551_",
    "_93552_",
    "_93553_",
    "_93558_",
    "_93559_",
    "_93560_",
    "_93561_",
    "_93562_",
    "_93563_",
    "_93564_",
    "_93565_",
    "_93566_",
    "_93567_",
    "_93568_",
    "_93569_",
    "_93570_",
    "_93571_",
    "_93572_",
    "_93573_",
    "_93574_",
    "_93581_",
    "_93582_",
    "_93583_",
    "_93584_",
    "_93585_",
    "_93586_",
    "_93587_",
    "_93595_",
    "_93596_",
    "_93597_",
    "_93598_",
    "_93599_",
    "_93600_",
    "_93601_",
    "_93602_",
    "_93608_",
    "_93619_",
    "_93620_",
    "_93621_",
    "_93622_",
    "_93623_",
    "_93624_",
    "_93625_",
    "_93638_",
    "_93639_",
    "_93640_",
    "_93641_",
    "_93642_",
    "_93643_",
    "_93644_",
    "_93645_",
    "_93646_",
    "_93647_",
    "_93648_",
    "_93649_",
    "_93650_",
    "_93655_",
    "_93656_",
    "_93657_",
    "_93658_",
    "_93659_",
    "_93660_",
    "_93661_",
    "_93662_",
    "_93663_",
    "_93664_",
    "_93667_",
    "_93668_",
    "_93669_",
    "_93670_",
    "_93671_",
    "_93672_",
    "_93673_",
    "_93687_",
    "_93688_",
    "_93689_",
    "_93690_",
    "_93691_",
    "_93692_",
    "_93693_",
    "_93710_",
    "_93711_",
    "_93712_",
    "_93713_",
    "_93714_",
    "g_slice[0].u_slice.u_record.u_macro_1",
    "g_slice[0].u_slice.u_record.u_macro_2",
    "g_slice[1].u_slice.u_record.u_macro_7",
    "g_slice[1].u_slice.u_record.u_macro_8",
    "g_slice[2].u_slice.u_record.u_macro_13",
    "g_slice[2].u_slice.u_record.u_macro_14",
    "g_slice[3].u_slice.u_record.u_macro_19",
    "g_slice[3].u_slice.u_record.u_macro_20",
    "hold16473",
    "hold16474",
    "place10154",
    "place10738",
    "place8952",
    "wire15645",
    "wire15646",
    "_51232_",
    "_51236_",
    "_68849_",
    "_68922_",
    "_68962_",
    "_69037_",
    "_69074_",
    "_69114_",
    "_69276_",
    "_69930_",
    "place10887",
    "place10888",
]
reason = "the change removes the cells that it leaves without loads (the tie cells on bits 58:57 of the record SRAMs' write data, which the end type now drives, and the old logic of the changed registers); the legaliser moved two start cells by one site beside resized ones"

# ------------------------------------------------------------------
# modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["$func_sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/otc_shift.sdc"]

# ------------------------------------------------------------------
# macros
# ------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# ------------------------------------------------------------------
# scan and structure
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement, and the change's new flops are stitched by the ECO stage"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awprot", "s_axi_arprot"]
reason = "AXI4-Lite protection types are accepted and ignored, because every register is open to every access type"

[[allow]]
what   = "unread_input"
names  = ["retire_uop[13]", "retire_uop[21]", "retire_uop[77]", "retire_uop[85]",
          "retire_uop[141]", "retire_uop[149]", "retire_uop[205]", "retire_uop[213]"]
reason = "the in-trace bits of both sources are written by the annotator, so their values at the retire port are ignored"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every access is a word access, so address bits 1:0 are dropped"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]",
          "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]",
          "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
          "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
          "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no writable field lies above bit 11 (THRESHOLD), and an event counter is cleared by any write whatever its data"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the block answers OKAY or SLVERR only, so bit 0 of each response is always 0"

# ------------------------------------------------------------------
# power
# ------------------------------------------------------------------

[power]
# The patched bench's runs carry the copy's case folder in their names
workload = "test=workload,cases="
