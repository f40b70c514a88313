include = "signoff/link_partition.limits.toml"
design = "$build/link_partition_eco/design.json"

# -D build=FOLDER reads the layouts from another build folder
[vars]
build = "build"

[files]
synth = "$build/link_partition_eco/synth.v"
def = "$build/link_partition_eco/final.def"
gds = "$build/link_partition_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/link_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/link_partition/shift.sdc"]

# the partition's own budgets: the top takes 70% of the period at the spine
# pins, and 420 ps plus about 20 ps of its own wire at the link pins. In shift
# mode the spine-side pins keep 70% of the 10 ns shift period, and the link
# pins keep 440 ps, as the shift constraints give them.
[[timing.port]]
name = "rx_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]
load_ff = 5

[[timing.port]]
name = "tx_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]
load_ff = 5

[[timing.port]]
name = "up"
modes = ["func", "shift"]
output_ns = [0.0, 0.440]
load_ff = 5

[[timing.port]]
name = "peer_up"
modes = ["func", "shift"]
input_ns = [0.0, 0.440]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.823]
output_ns = [0.0, 0.823]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["link_id[0]", "spine_cfg_wdata[21]", "spine_cfg_wdata[22]", "spine_cfg_wdata[23]", "spine_cfg_wdata[24]", "spine_cfg_wdata[25]", "spine_cfg_wdata[26]", "spine_cfg_wdata[27]", "spine_cfg_wdata[28]", "spine_cfg_wdata[29]", "spine_cfg_wdata[30]", "spine_cfg_wdata[31]"]
reason = "the partition serves an X or a Y link, so only the high bit of link_id is read; phase entries are 21 bits wide and the counters are read only"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["sim/macros/fakeram7_64x21.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

# the removed and moved cells of the change, as its reports/eco_cells.txt lists
# them; make eco-frozen-except writes the list from that report
[frozen]
start = "$build/link_partition/final.def"
keep = ["outline", "pins", "pin_order", "ports", "placement", "clock_tree"]
reason = "The late change goes in on the signed-off partition, whose outline, pins and placement the top relies on. The cells let off are the gates and buffers of the old cones, which drive nothing after the change and are removed, the tie cells of spare flops that are all in use, and three cells (_44097_, _44100_, load_slew4578) that the timing repair moved by a site or two beside cells it resized."
except = [
    "_29515_", "_29516_", "_29517_", "_29542_", "_29543_", "_29550_", "_29551_", "_30427_",
    "_30428_", "_30751_", "_30752_", "_30753_", "_30755_", "_30757_", "_30759_", "_30761_",
    "_30763_", "_30765_", "_30767_", "_30773_", "_30775_", "_30776_", "_30777_", "_30778_",
    "_30780_", "_30781_", "_30782_", "_30783_", "_30785_", "_30786_", "_30787_", "_30788_",
    "_30789_", "_30791_", "_34952_", "_34974_", "_34975_", "_34997_", "_34998_", "_35003_",
    "_35007_", "_35008_", "_35013_", "_35017_", "_35018_", "_35023_", "_35027_", "_35028_",
    "_35033_", "_35037_", "_35038_", "_35043_", "_35047_", "_35048_", "_35053_", "_35057_",
    "_35058_", "_35063_", "_35067_", "_35068_", "_35073_", "_35077_", "_35078_", "_35083_",
    "_35087_", "_35088_", "_35093_", "_35097_", "_35098_", "_35103_", "_35107_", "_35108_",
    "_35113_", "_35117_", "_35118_", "_35123_", "_35127_", "_35128_", "_35133_", "_35137_",
    "_35138_", "_35143_", "_35147_", "_35148_", "_35153_", "_35157_", "_35158_", "_35163_",
    "_35167_", "_35168_", "_35173_", "_35177_", "_35178_", "_35183_", "_35187_", "_35188_",
    "_35193_", "_35197_", "_35198_", "_35203_", "_35207_", "_35208_", "_35213_", "_35217_",
    "_35218_", "_35223_", "_35227_", "_35228_", "_35233_", "_35237_", "_35238_", "_35243_",
    "_35247_", "_35248_", "_35253_", "_35257_", "_35258_", "_35263_", "_35267_", "_35268_",
    "_35273_", "_35277_", "_35278_", "_35280_", "_35282_", "_35283_", "_35287_", "_35288_",
    "_35293_", "_35297_", "_35298_", "_35303_", "_35307_", "_35308_", "_35313_", "_35317_",
    "_35318_", "_35323_", "_35327_", "_35328_", "_35333_", "_35337_", "_35338_", "_35343_",
    "_35347_", "_35348_", "_35353_", "_35357_", "_35358_", "_35363_", "_35367_", "_35368_",
    "_35373_", "_35377_", "_35378_", "_35383_", "_35387_", "_35388_", "_35393_", "_35397_",
    "_35398_", "_35403_", "_35407_", "_35408_", "_35413_", "_35417_", "_35418_", "_35423_",
    "_35427_", "_35428_", "_35433_", "_35437_", "_35438_", "_35443_", "_35444_", "_35445_",
    "_35447_", "_35448_", "_35451_", "_35452_", "_35453_", "_35454_", "_35455_", "_35457_",
    "_35458_", "_35463_", "_35467_", "_35468_", "_35473_", "_35477_", "_35478_", "_35483_",
    "_35487_", "_35488_", "_35493_", "_35497_", "_35498_", "_35503_", "_35507_", "_35508_",
    "_35513_", "_35517_", "_35518_", "_35523_", "_35527_", "_35528_", "_35533_", "_35537_",
    "_35538_", "_35543_", "_35547_", "_35548_", "_35553_", "_35557_", "_35558_", "_35563_",
    "_35567_", "_35568_", "_35573_", "_35577_", "_35578_", "_35583_", "_35587_", "_35588_",
    "_35593_", "_35597_", "_35598_", "_35603_", "_35607_", "_35608_", "_35613_", "_35617_",
    "_35618_", "_35623_", "_35627_", "_35628_", "_35633_", "_35637_", "_35638_", "_35643_",
    "_35647_", "_35648_", "_35653_", "_35657_", "_35658_", "_35663_", "_35667_", "_35668_",
    "_35673_", "_35677_", "_35678_", "_35683_", "_35687_", "_35688_", "_35693_", "_35697_",
    "_35698_", "_35703_", "_35707_", "_35708_", "_35713_", "_35717_", "_35718_", "_35723_",
    "_35727_", "_35728_", "_35733_", "_35737_", "_35738_", "_35743_", "_35747_", "_35748_",
    "_35753_", "_35757_", "_35758_", "_35763_", "_35767_", "_35768_", "_35773_", "_35777_",
    "_35778_", "_35783_", "_35787_", "_35788_", "_35793_", "_35797_", "_35798_", "_35803_",
    "_35807_", "_35808_", "_35813_", "_35817_", "_35818_", "_35823_", "_35827_", "_35828_",
    "_35833_", "_35837_", "_35838_", "_35843_", "_35847_", "_35848_", "_35853_", "_35857_",
    "_35858_", "_35863_", "_35867_", "_35868_", "_35873_", "_35877_", "_35878_", "_35883_",
    "_35887_", "_35888_", "_35893_", "_35897_", "_35898_", "_35903_", "_35907_", "_35908_",
    "_35913_", "_35917_", "_35918_", "_35923_", "_35927_", "_35928_", "_35933_", "_35937_",
    "_35938_", "_35943_", "_35947_", "_35948_", "_35953_", "_35957_", "_35958_", "_35963_",
    "_35967_", "_35968_", "_35973_", "_35977_", "_35978_", "_35983_", "_35987_", "_35988_",
    "_35993_", "_35997_", "_35998_", "_36003_", "_36007_", "_36008_", "_36013_", "_36017_",
    "_36018_", "_36023_", "_36027_", "_36028_", "_36033_", "_36037_", "_36038_", "_36043_",
    "_36047_", "_36048_", "_36053_", "_36057_", "_36058_", "_36063_", "_36067_", "_36068_",
    "_36073_", "_36077_", "_36078_", "_36083_", "_36087_", "_36088_", "_36093_", "_36097_",
    "_36098_", "_36103_", "_36107_", "_36108_", "_36113_", "_36117_", "_36118_", "_36123_",
    "_36127_", "_36128_", "_36133_", "_36137_", "_36138_", "_36143_", "_36147_", "_36148_",
    "_36153_", "_36157_", "_36158_", "_36163_", "_36167_", "_36168_", "_36173_", "_36177_",
    "_36178_", "_36183_", "_36187_", "_36188_", "_36193_", "_36197_", "_36198_", "_36203_",
    "_36207_", "_36208_", "_36213_", "_36217_", "_36218_", "_36223_", "_36227_", "_36228_",
    "_36233_", "_36237_", "_36238_", "_36243_", "_36247_", "_36248_", "_36253_", "_36257_",
    "_36258_", "_36263_", "_36267_", "_36268_", "_36273_", "_36277_", "_36278_", "_36283_",
    "_36287_", "_36288_", "_36293_", "_36297_", "_36298_", "_36303_", "_36307_", "_36308_",
    "_36313_", "_36317_", "_36318_", "_36323_", "_36327_", "_36328_", "_36333_", "_36337_",
    "_36338_", "_36343_", "_36347_", "_36348_", "_36353_", "_36357_", "_36358_", "_36363_",
    "_36367_", "_36368_", "_36373_", "_36377_", "_36378_", "_36383_", "_36387_", "_36388_",
    "_36393_", "_36397_", "_36398_", "_36403_", "_36407_", "_36408_", "_36413_", "_36417_",
    "_36418_", "_36423_", "_36427_", "_36428_", "_36433_", "_36437_", "_36438_", "_36443_",
    "_36447_", "_36448_", "_36453_", "_36457_", "_36458_", "_36463_", "_36467_", "_36468_",
    "_36473_", "_36477_", "_36478_", "_36483_", "_36487_", "_36488_", "_36493_", "_36497_",
    "_36498_", "_36503_", "_36507_", "_36508_", "_36513_", "_36517_", "_36518_", "_36523_",
    "_36527_", "_36528_", "_36533_", "_36537_", "_36538_", "_36543_", "_36547_", "_36548_",
    "_36553_", "_36557_", "_36558_", "_36563_", "_36567_", "_36568_", "_36573_", "_36577_",
    "_36578_", "_36583_", "_36587_", "_36588_", "_36593_", "_36597_", "_36598_", "_36603_",
    "_36607_", "_36608_", "_36613_", "_36617_", "_36618_", "_36623_", "_36627_", "_36628_",
    "_36633_", "_36637_", "_36638_", "_36643_", "_36647_", "_36648_", "_36653_", "_36657_",
    "_36658_", "_36663_", "_36667_", "_36668_", "_36673_", "_36677_", "_36678_", "_36683_",
    "_36687_", "_36688_", "_36693_", "_36697_", "_36698_", "_36703_", "_36707_", "_36708_",
    "_36710_", "_36712_", "_36713_", "_36717_", "_36718_", "_36720_", "_36722_", "_36723_",
    "_36727_", "_36728_", "_36733_", "_36737_", "_36738_", "_36743_", "_36747_", "_36748_",
    "_36753_", "_36757_", "_36758_", "_36763_", "_36767_", "_36768_", "_36773_", "_36777_",
    "_36778_", "_36783_", "_36787_", "_36788_", "_36793_", "_36797_", "_36798_", "_36803_",
    "_36807_", "_36808_", "_36813_", "_36817_", "_36818_", "_36823_", "_36827_", "_36828_",
    "_36833_", "_36837_", "_36838_", "_36843_", "_36847_", "_36848_", "_36853_", "_36857_",
    "_36858_", "_36863_", "_36867_", "_36868_", "_36873_", "_36874_", "_36875_", "_36877_",
    "_36878_", "_36881_", "_36882_", "_36883_", "_36887_", "_36888_", "_36891_", "_36892_",
    "_36893_", "_36894_", "_36895_", "_36897_", "_36898_", "_36903_", "_36907_", "_36908_",
    "_36913_", "_36917_", "_36918_", "_36923_", "_36927_", "_36928_", "_36933_", "_36937_",
    "_36938_", "_36943_", "_36947_", "_36948_", "_36953_", "_36957_", "_36958_", "_36963_",
    "_36967_", "_36968_", "_36973_", "_36977_", "_36978_", "_36983_", "_36987_", "_36988_",
    "_36993_", "_36997_", "_36998_", "_37003_", "_37007_", "_37008_", "_37013_", "_37017_",
    "_37018_", "_37023_", "_37027_", "_37028_", "_37033_", "_37037_", "_37038_", "_37043_",
    "_37047_", "_37048_", "_37053_", "_37057_", "_37058_", "_37063_", "_37067_", "_37068_",
    "_37073_", "_37077_", "_37078_", "_37083_", "_37087_", "_37088_", "_37093_", "_37097_",
    "_37098_", "_37103_", "_37107_", "_37108_", "_37113_", "_37117_", "_37118_", "_37123_",
    "_37127_", "_37128_", "_37133_", "_37137_", "_37138_", "_37143_", "_37147_", "_37148_",
    "_37153_", "_37157_", "_37158_", "_37163_", "_37167_", "_37168_", "_37173_", "_37177_",
    "_37178_", "_37183_", "_37187_", "_37188_", "_37193_", "_37197_", "_37198_", "_37203_",
    "_37207_", "_37208_", "_37213_", "_37217_", "_37218_", "_37223_", "_37227_", "_37228_",
    "_37233_", "_37237_", "_37238_", "_37243_", "_37247_", "_37248_", "_37253_", "_37257_",
    "_37258_", "_37263_", "_37267_", "_37268_", "_37273_", "_37277_", "_37278_", "_37283_",
    "_37287_", "_37288_", "_37293_", "_37297_", "_37298_", "_37303_", "_37307_", "_37308_",
    "_37313_", "_37317_", "_37318_", "_37323_", "_37327_", "_37328_", "_37333_", "_37337_",
    "_37338_", "_37343_", "_37347_", "_37348_", "_37353_", "_37357_", "_37358_", "_37363_",
    "_37367_", "_37368_", "_37373_", "_37377_", "_37378_", "_37383_", "_37387_", "_37388_",
    "_37393_", "_37397_", "_37398_", "_37403_", "_37407_", "_37408_", "_37413_", "_37417_",
    "_37418_", "_37423_", "_37427_", "_37428_", "_37433_", "_37437_", "_37438_", "_37443_",
    "_37447_", "_37448_", "_37453_", "_37457_", "_37458_", "_37463_", "_37467_", "_37468_",
    "_37473_", "_37477_", "_37478_", "_37483_", "_37487_", "_37488_", "_37493_", "_37497_",
    "_37498_", "_37503_", "_37507_", "_37508_", "_37513_", "_37517_", "_37518_", "_37523_",
    "_37527_", "_37528_", "_37533_", "_37537_", "_37538_", "_37543_", "_37547_", "_37548_",
    "_37550_", "_37551_", "_37552_", "_37554_", "_37555_", "_37556_", "_37557_", "_37558_",
    "_37559_", "_37562_", "_37564_", "_37566_", "_37568_", "_37570_", "_37572_", "_37574_",
    "_38347_", "_38348_", "_38349_", "_38350_", "_38351_", "_38352_", "_38354_", "_38356_",
    "_38358_", "_38360_", "_38362_", "_38364_", "_38366_", "_38624_", "_38626_", "_38627_",
    "_38628_", "_38629_", "_38630_", "_38631_", "_38632_", "_40264_", "_40266_", "_40326_",
    "_40327_", "_40328_", "_40329_", "_40330_", "_40331_", "_40332_", "_40333_", "_40334_",
    "_40345_", "_40346_", "_40347_", "_40348_", "_40350_", "_40352_", "_40354_", "_40356_",
    "_40358_", "_40360_", "_40362_", "_41644_", "_43443_", "_43444_", "_43445_", "_43447_",
    "_43448_", "_43449_", "_43452_", "_43455_", "_43457_", "_43460_", "_43462_", "_43463_",
    "_43469_", "_43470_", "_43471_", "_43472_", "_43479_", "_43483_", "_43506_", "_43511_",
    "_43513_", "_43514_", "_43515_", "_43516_", "_43517_", "_43518_", "_43525_", "_43526_",
    "_43527_", "_43529_", "_43530_", "_43534_", "_43537_", "_43538_", "_43539_", "_43540_",
    "_43541_", "_43545_", "_43546_", "_43551_", "_43552_", "_43553_", "_43557_", "_43558_",
    "_43559_", "_43566_", "_43571_", "_43572_", "_43573_", "_43574_", "_43575_", "_43579_",
    "_43584_", "_43585_", "_43587_", "_43588_", "_43589_", "_43590_", "_43596_", "_43597_",
    "_43598_", "_43599_", "_43606_", "_43609_", "_43611_", "_43613_", "_43624_", "_43625_",
    "_43626_", "_43631_", "_43632_", "_43633_", "_43649_", "_43651_", "_43652_", "_43656_",
    "_43657_", "_43659_", "_43661_", "_43667_", "_43668_", "_43669_", "_43678_", "_43679_",
    "_43681_", "_43682_", "_43769_", "_43770_", "_43771_", "_43772_", "_43773_", "_43776_",
    "_43777_", "_43778_", "_43784_", "_43785_", "_43786_", "_43787_", "_43788_", "_43789_",
    "_43790_", "_43791_", "_43792_", "_43793_", "_43796_", "_43797_", "_43798_", "_43799_",
    "_43800_", "_43801_", "_43802_", "_43803_", "_43804_", "_43805_", "_43806_", "_43808_",
    "_43809_", "_43810_", "_43811_", "_43812_", "_43813_", "_43814_", "_43815_", "_43816_",
    "_43818_", "_43819_", "_43820_", "_43821_", "_43822_", "_43823_", "_43826_", "_43829_",
    "_43831_", "_43834_", "_43835_", "_43836_", "_43838_", "_43839_", "_43841_", "_43842_",
    "_43843_", "_43847_", "_43849_", "_43850_", "_43852_", "_43853_", "_43854_", "_43855_",
    "_43865_", "_43871_", "_43872_", "_43873_", "_43878_", "_43879_", "_43881_", "_43882_",
    "_43883_", "_43884_", "_43891_", "_43892_", "_43907_", "_43908_", "_43909_", "_43910_",
    "_43911_", "_43912_", "_43913_", "_44070_", "_44071_", "_44079_", "_44081_", "_44082_",
    "_44083_", "_44084_", "_44085_", "_44086_", "_44087_", "_44088_", "_44097_", "_44100_",
    "_44111_", "_44112_", "_44113_", "_44114_", "_44115_", "_44118_", "_44119_", "_44120_",
    "_44122_", "_44123_", "_44124_", "_44130_", "_44131_", "_44132_", "_44134_", "_44135_",
    "_44136_", "_44139_", "_44140_", "_44141_", "_44216_", "_44224_", "_44225_", "_44227_",
    "_44228_", "_44229_", "_44230_", "_44231_", "_44483_", "_44484_", "_44485_", "_44523_",
    "_44524_", "_44525_", "_44526_", "_44527_", "_44528_", "_44529_", "_44531_", "_44532_",
    "_44533_", "_44534_", "_44537_", "_44538_", "_44542_", "_44543_", "_44544_", "_44545_",
    "_44546_", "_44552_", "_44700_", "_44730_", "_44733_", "_44734_", "_44735_", "_44750_",
    "_45709_", "load_slew4578", "rebuffer1708", "rebuffer1710", "rebuffer1711", "rebuffer1712", "rebuffer1714", "rebuffer1715",
    "rebuffer1716", "rebuffer1718", "rebuffer1720", "rebuffer1721", "rebuffer1722", "rebuffer1725", "rebuffer1726", "rebuffer1727",
    "rebuffer1728", "rebuffer1729", "rebuffer1730", "rebuffer1734", "rebuffer1735", "rebuffer1736", "rebuffer1737", "rebuffer1738",
    "rebuffer1739", "rebuffer1740", "rebuffer1741", "rebuffer1742", "rebuffer1743", "rebuffer1744", "rebuffer1745", "rebuffer1747",
    "rebuffer1748", "rebuffer1749", "rebuffer1750", "rebuffer1754", "rebuffer1890", "rebuffer2099", "rebuffer2100", "rebuffer2133",
    "rebuffer2134", "rebuffer2135", "rebuffer2218", "rebuffer2219", "rebuffer2551", "rebuffer508", "rebuffer511", "rebuffer5490",
    "rebuffer5503", "remap5539", "remap5540", "remap5551", "remap5571", "remap5584", "remap5585", "remap5586",
    "remap5590", "spare_tie_0", "spare_tie_2", "spare_tie_4",
]

# the size of the change, bounded about a tenth above this patch so that a
# patch that grows unnoticed fails
[[goal]]
figure = "cells_added"
max = 1500

[[goal]]
figure = "cells_removed"
max = 1300

[[goal]]
figure = "cells_resized"
max = 20

[[goal]]
figure = "cells_moved"
max = 4

[[goal]]
figure = "nets_rerouted"
max = 7000

# activity for power: the hop-paired schedule at steady state
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"
