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
    "_29521_", "_29540_", "_29541_", "_29542_", "_29546_", "_30582_", "_30583_", "_30755_",
    "_30756_", "_30757_", "_30758_", "_30759_", "_30760_", "_30761_", "_30762_", "_30763_",
    "_30764_", "_30766_", "_30772_", "_30773_", "_30774_", "_30775_", "_30777_", "_30778_",
    "_30779_", "_30780_", "_30781_", "_30784_", "_30787_", "_30790_", "_30791_", "_30792_",
    "_30793_", "_30794_", "_30795_", "_30796_", "_30798_", "_30799_", "_30800_", "_30802_",
    "_31381_", "_31384_", "_31402_", "_34968_", "_34991_", "_35013_", "_35014_", "_35019_",
    "_35023_", "_35024_", "_35029_", "_35033_", "_35034_", "_35039_", "_35043_", "_35044_",
    "_35049_", "_35053_", "_35054_", "_35059_", "_35063_", "_35064_", "_35069_", "_35073_",
    "_35074_", "_35079_", "_35083_", "_35084_", "_35089_", "_35093_", "_35094_", "_35099_",
    "_35103_", "_35104_", "_35109_", "_35113_", "_35114_", "_35119_", "_35123_", "_35124_",
    "_35129_", "_35133_", "_35134_", "_35139_", "_35143_", "_35144_", "_35149_", "_35153_",
    "_35154_", "_35159_", "_35163_", "_35164_", "_35169_", "_35173_", "_35174_", "_35179_",
    "_35183_", "_35184_", "_35189_", "_35193_", "_35194_", "_35199_", "_35203_", "_35204_",
    "_35209_", "_35213_", "_35214_", "_35219_", "_35223_", "_35224_", "_35229_", "_35233_",
    "_35234_", "_35239_", "_35243_", "_35244_", "_35249_", "_35253_", "_35254_", "_35259_",
    "_35263_", "_35264_", "_35269_", "_35273_", "_35274_", "_35279_", "_35283_", "_35284_",
    "_35289_", "_35293_", "_35294_", "_35299_", "_35300_", "_35302_", "_35303_", "_35304_",
    "_35309_", "_35313_", "_35314_", "_35319_", "_35323_", "_35324_", "_35329_", "_35333_",
    "_35334_", "_35339_", "_35343_", "_35344_", "_35349_", "_35353_", "_35354_", "_35359_",
    "_35363_", "_35364_", "_35369_", "_35373_", "_35374_", "_35379_", "_35383_", "_35384_",
    "_35389_", "_35393_", "_35394_", "_35399_", "_35403_", "_35404_", "_35409_", "_35413_",
    "_35414_", "_35419_", "_35423_", "_35424_", "_35429_", "_35433_", "_35434_", "_35439_",
    "_35443_", "_35444_", "_35449_", "_35453_", "_35454_", "_35456_", "_35458_", "_35459_",
    "_35463_", "_35464_", "_35466_", "_35468_", "_35469_", "_35470_", "_35472_", "_35473_",
    "_35474_", "_35479_", "_35483_", "_35484_", "_35489_", "_35493_", "_35494_", "_35499_",
    "_35503_", "_35504_", "_35509_", "_35513_", "_35514_", "_35519_", "_35523_", "_35524_",
    "_35529_", "_35533_", "_35534_", "_35539_", "_35543_", "_35544_", "_35549_", "_35553_",
    "_35554_", "_35559_", "_35563_", "_35564_", "_35569_", "_35573_", "_35574_", "_35579_",
    "_35583_", "_35584_", "_35589_", "_35593_", "_35594_", "_35599_", "_35603_", "_35604_",
    "_35609_", "_35613_", "_35614_", "_35619_", "_35623_", "_35624_", "_35629_", "_35633_",
    "_35634_", "_35639_", "_35643_", "_35644_", "_35649_", "_35653_", "_35654_", "_35659_",
    "_35663_", "_35664_", "_35669_", "_35673_", "_35674_", "_35679_", "_35683_", "_35684_",
    "_35689_", "_35693_", "_35694_", "_35699_", "_35703_", "_35704_", "_35709_", "_35713_",
    "_35714_", "_35719_", "_35723_", "_35724_", "_35729_", "_35733_", "_35734_", "_35739_",
    "_35743_", "_35744_", "_35749_", "_35753_", "_35754_", "_35759_", "_35763_", "_35764_",
    "_35769_", "_35773_", "_35774_", "_35779_", "_35783_", "_35784_", "_35789_", "_35793_",
    "_35794_", "_35799_", "_35803_", "_35804_", "_35809_", "_35813_", "_35814_", "_35819_",
    "_35823_", "_35824_", "_35829_", "_35833_", "_35834_", "_35839_", "_35843_", "_35844_",
    "_35849_", "_35853_", "_35854_", "_35859_", "_35863_", "_35864_", "_35869_", "_35873_",
    "_35874_", "_35879_", "_35883_", "_35884_", "_35889_", "_35893_", "_35894_", "_35899_",
    "_35903_", "_35904_", "_35909_", "_35913_", "_35914_", "_35919_", "_35923_", "_35924_",
    "_35929_", "_35933_", "_35934_", "_35939_", "_35943_", "_35944_", "_35949_", "_35953_",
    "_35954_", "_35959_", "_35963_", "_35964_", "_35969_", "_35973_", "_35974_", "_35979_",
    "_35983_", "_35984_", "_35989_", "_35993_", "_35994_", "_35999_", "_36003_", "_36004_",
    "_36009_", "_36013_", "_36014_", "_36019_", "_36023_", "_36024_", "_36029_", "_36033_",
    "_36034_", "_36039_", "_36043_", "_36044_", "_36049_", "_36053_", "_36054_", "_36059_",
    "_36063_", "_36064_", "_36069_", "_36073_", "_36074_", "_36079_", "_36083_", "_36084_",
    "_36089_", "_36093_", "_36094_", "_36099_", "_36103_", "_36104_", "_36109_", "_36113_",
    "_36114_", "_36119_", "_36123_", "_36124_", "_36129_", "_36133_", "_36134_", "_36139_",
    "_36143_", "_36144_", "_36149_", "_36153_", "_36154_", "_36159_", "_36163_", "_36164_",
    "_36169_", "_36173_", "_36174_", "_36179_", "_36183_", "_36184_", "_36189_", "_36193_",
    "_36194_", "_36199_", "_36203_", "_36204_", "_36209_", "_36213_", "_36214_", "_36219_",
    "_36223_", "_36224_", "_36229_", "_36233_", "_36234_", "_36239_", "_36243_", "_36244_",
    "_36249_", "_36253_", "_36254_", "_36259_", "_36263_", "_36264_", "_36269_", "_36273_",
    "_36274_", "_36279_", "_36283_", "_36284_", "_36289_", "_36293_", "_36294_", "_36299_",
    "_36303_", "_36304_", "_36309_", "_36313_", "_36314_", "_36319_", "_36323_", "_36324_",
    "_36329_", "_36333_", "_36334_", "_36339_", "_36343_", "_36344_", "_36349_", "_36353_",
    "_36354_", "_36359_", "_36363_", "_36364_", "_36369_", "_36373_", "_36374_", "_36379_",
    "_36383_", "_36384_", "_36389_", "_36393_", "_36394_", "_36399_", "_36403_", "_36404_",
    "_36409_", "_36413_", "_36414_", "_36419_", "_36423_", "_36424_", "_36429_", "_36433_",
    "_36434_", "_36439_", "_36443_", "_36444_", "_36449_", "_36453_", "_36454_", "_36459_",
    "_36463_", "_36464_", "_36469_", "_36473_", "_36474_", "_36479_", "_36483_", "_36484_",
    "_36489_", "_36493_", "_36494_", "_36499_", "_36503_", "_36504_", "_36509_", "_36513_",
    "_36514_", "_36519_", "_36523_", "_36524_", "_36529_", "_36533_", "_36534_", "_36539_",
    "_36543_", "_36544_", "_36549_", "_36553_", "_36554_", "_36559_", "_36563_", "_36564_",
    "_36569_", "_36573_", "_36574_", "_36579_", "_36583_", "_36584_", "_36589_", "_36593_",
    "_36594_", "_36599_", "_36603_", "_36604_", "_36609_", "_36613_", "_36614_", "_36619_",
    "_36623_", "_36624_", "_36629_", "_36633_", "_36634_", "_36639_", "_36643_", "_36644_",
    "_36649_", "_36653_", "_36654_", "_36659_", "_36663_", "_36664_", "_36669_", "_36673_",
    "_36674_", "_36679_", "_36683_", "_36684_", "_36689_", "_36693_", "_36694_", "_36699_",
    "_36703_", "_36704_", "_36709_", "_36713_", "_36714_", "_36719_", "_36723_", "_36724_",
    "_36729_", "_36730_", "_36732_", "_36733_", "_36734_", "_36739_", "_36740_", "_36742_",
    "_36743_", "_36744_", "_36749_", "_36753_", "_36754_", "_36759_", "_36763_", "_36764_",
    "_36769_", "_36773_", "_36774_", "_36779_", "_36783_", "_36784_", "_36789_", "_36793_",
    "_36794_", "_36799_", "_36803_", "_36804_", "_36809_", "_36813_", "_36814_", "_36819_",
    "_36823_", "_36824_", "_36829_", "_36833_", "_36834_", "_36839_", "_36843_", "_36844_",
    "_36849_", "_36853_", "_36854_", "_36859_", "_36863_", "_36864_", "_36869_", "_36873_",
    "_36874_", "_36879_", "_36883_", "_36884_", "_36886_", "_36888_", "_36889_", "_36893_",
    "_36894_", "_36899_", "_36900_", "_36902_", "_36903_", "_36904_", "_36906_", "_36908_",
    "_36909_", "_36910_", "_36912_", "_36913_", "_36914_", "_36919_", "_36923_", "_36924_",
    "_36929_", "_36933_", "_36934_", "_36939_", "_36943_", "_36944_", "_36949_", "_36953_",
    "_36954_", "_36959_", "_36963_", "_36964_", "_36969_", "_36973_", "_36974_", "_36979_",
    "_36983_", "_36984_", "_36989_", "_36993_", "_36994_", "_36999_", "_37003_", "_37004_",
    "_37009_", "_37013_", "_37014_", "_37019_", "_37023_", "_37024_", "_37029_", "_37033_",
    "_37034_", "_37039_", "_37043_", "_37044_", "_37049_", "_37053_", "_37054_", "_37059_",
    "_37063_", "_37064_", "_37069_", "_37073_", "_37074_", "_37079_", "_37083_", "_37084_",
    "_37089_", "_37093_", "_37094_", "_37099_", "_37103_", "_37104_", "_37109_", "_37113_",
    "_37114_", "_37119_", "_37123_", "_37124_", "_37129_", "_37133_", "_37134_", "_37139_",
    "_37143_", "_37144_", "_37149_", "_37153_", "_37154_", "_37159_", "_37163_", "_37164_",
    "_37169_", "_37173_", "_37174_", "_37179_", "_37183_", "_37184_", "_37189_", "_37193_",
    "_37194_", "_37199_", "_37203_", "_37204_", "_37209_", "_37213_", "_37214_", "_37219_",
    "_37223_", "_37224_", "_37229_", "_37233_", "_37234_", "_37239_", "_37243_", "_37244_",
    "_37249_", "_37253_", "_37254_", "_37259_", "_37263_", "_37264_", "_37269_", "_37273_",
    "_37274_", "_37279_", "_37283_", "_37284_", "_37289_", "_37293_", "_37294_", "_37299_",
    "_37303_", "_37304_", "_37309_", "_37313_", "_37314_", "_37319_", "_37323_", "_37324_",
    "_37329_", "_37333_", "_37334_", "_37339_", "_37343_", "_37344_", "_37349_", "_37353_",
    "_37354_", "_37359_", "_37363_", "_37364_", "_37369_", "_37373_", "_37374_", "_37379_",
    "_37383_", "_37384_", "_37389_", "_37393_", "_37394_", "_37399_", "_37403_", "_37404_",
    "_37409_", "_37413_", "_37414_", "_37419_", "_37423_", "_37424_", "_37429_", "_37433_",
    "_37434_", "_37439_", "_37443_", "_37444_", "_37449_", "_37453_", "_37454_", "_37459_",
    "_37463_", "_37464_", "_37469_", "_37473_", "_37474_", "_37479_", "_37483_", "_37484_",
    "_37489_", "_37493_", "_37494_", "_37499_", "_37503_", "_37504_", "_37509_", "_37513_",
    "_37514_", "_37519_", "_37523_", "_37524_", "_37529_", "_37533_", "_37534_", "_37539_",
    "_37543_", "_37544_", "_37549_", "_37553_", "_37554_", "_37559_", "_37563_", "_37564_",
    "_37567_", "_37568_", "_37569_", "_37570_", "_37571_", "_37572_", "_37573_", "_37574_",
    "_37575_", "_37577_", "_37579_", "_37581_", "_37583_", "_37585_", "_37587_", "_38362_",
    "_38363_", "_38364_", "_38365_", "_38366_", "_38368_", "_38370_", "_38372_", "_38374_",
    "_38376_", "_38378_", "_38636_", "_38637_", "_38638_", "_38639_", "_38640_", "_38641_",
    "_38642_", "_38643_", "_38644_", "_40238_", "_40239_", "_40284_", "_40285_", "_40286_",
    "_40287_", "_40288_", "_40289_", "_40290_", "_40291_", "_40292_", "_40293_", "_40302_",
    "_40303_", "_40304_", "_40305_", "_40306_", "_40307_", "_40308_", "_40309_", "_40310_",
    "_40311_", "_40312_", "_40313_", "_40314_", "_40315_", "_40316_", "_40317_", "_40318_",
    "_40319_", "_40320_", "_40321_", "_40322_", "_40323_", "_40324_", "_40325_", "_40326_",
    "_40327_", "_40328_", "_40329_", "_40330_", "_40331_", "_40332_", "_40333_", "_40334_",
    "_40335_", "_40336_", "_40337_", "_40338_", "_43324_", "_43325_", "_43328_", "_43329_",
    "_43330_", "_43332_", "_43333_", "_43334_", "_43336_", "_43337_", "_43339_", "_43344_",
    "_43348_", "_43352_", "_43353_", "_43356_", "_43365_", "_43372_", "_43373_", "_43375_",
    "_43376_", "_43377_", "_43378_", "_43379_", "_43380_", "_43383_", "_43385_", "_43399_",
    "_43400_", "_43401_", "_43403_", "_43404_", "_43413_", "_43415_", "_43416_", "_43417_",
    "_43423_", "_43425_", "_43436_", "_43437_", "_43438_", "_43439_", "_43444_", "_43452_",
    "_43455_", "_43456_", "_43457_", "_43465_", "_43468_", "_43472_", "_43473_", "_43474_",
    "_43475_", "_43483_", "_43484_", "_43485_", "_43486_", "_43489_", "_43490_", "_43491_",
    "_43493_", "_43497_", "_43498_", "_43508_", "_43509_", "_43511_", "_43512_", "_43513_",
    "_43514_", "_43517_", "_43518_", "_43530_", "_43531_", "_43532_", "_43540_", "_43542_",
    "_43609_", "_43610_", "_43632_", "_43633_", "_43634_", "_43642_", "_43643_", "_43644_",
    "_43645_", "_43649_", "_43650_", "_43651_", "_43652_", "_43653_", "_43654_", "_43655_",
    "_43656_", "_43657_", "_43658_", "_43659_", "_43660_", "_43661_", "_43665_", "_43667_",
    "_43668_", "_43669_", "_43672_", "_43673_", "_43674_", "_43676_", "_43677_", "_43678_",
    "_43686_", "_43687_", "_43688_", "_43692_", "_43694_", "_43698_", "_43700_", "_43701_",
    "_43702_", "_43703_", "_43706_", "_43707_", "_43708_", "_43709_", "_43710_", "_43715_",
    "_43716_", "_43721_", "_43723_", "_43724_", "_43725_", "_43726_", "_43727_", "_43731_",
    "_43734_", "_43735_", "_43736_", "_43737_", "_43743_", "_43745_", "_43746_", "_43753_",
    "_43754_", "_43766_", "_43768_", "_43769_", "_43770_", "_43771_", "_43945_", "_43946_",
    "_43947_", "_43948_", "_43949_", "_43950_", "_43951_", "_43952_", "_43953_", "_43954_",
    "_43955_", "_43956_", "_43957_", "_43958_", "_43959_", "_43960_", "_43961_", "_43962_",
    "_43963_", "_43964_", "_43981_", "_43985_", "_43986_", "_43987_", "_43991_", "_43992_",
    "_43993_", "_43994_", "_44003_", "_44004_", "_44005_", "_44008_", "_44009_", "_44092_",
    "_44094_", "_44095_", "_44096_", "_44097_", "_44098_", "_44099_", "_44362_", "_44387_",
    "_44388_", "_44389_", "_44390_", "_44391_", "_44392_", "_44393_", "_44394_", "_44403_",
    "_44404_", "_44405_", "_44409_", "_44410_", "_44411_", "_44412_", "_44413_", "_44414_",
    "_44418_", "_44564_", "_44565_", "_44704_", "_44726_", "load_slew4789", "rebuffer1908", "rebuffer1910",
    "rebuffer1913", "rebuffer1914", "rebuffer1915", "rebuffer1917", "rebuffer1919", "rebuffer1920", "rebuffer1923", "rebuffer1924",
    "rebuffer1925", "rebuffer1928", "rebuffer1929", "rebuffer1930", "rebuffer1931", "rebuffer1932", "rebuffer1933", "rebuffer1934",
    "rebuffer1935", "rebuffer1936", "rebuffer1937", "rebuffer1938", "rebuffer1939", "rebuffer1940", "rebuffer1943", "rebuffer1944",
    "rebuffer1945", "rebuffer1946", "rebuffer1947", "rebuffer1948", "rebuffer1949", "rebuffer1950", "rebuffer1951", "rebuffer1952",
    "rebuffer1953", "rebuffer1954", "rebuffer1956", "rebuffer2074", "rebuffer2076", "rebuffer2079", "rebuffer2247", "rebuffer2248",
    "rebuffer2253", "rebuffer2254", "rebuffer2660", "rebuffer2661", "rebuffer2666", "rebuffer2686", "rebuffer2718", "rebuffer4804",
    "rebuffer4805", "rebuffer4806", "rebuffer4807", "rebuffer4808", "rebuffer4809", "rebuffer4810", "rebuffer4825", "remap5387",
    "remap5418", "remap5424", "remap5436", "spare_tie_1", "spare_tie_3", "spare_tie_5",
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
