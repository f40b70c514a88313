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
reason = "The late change goes in on the signed-off partition, whose outline, pins and placement the top relies on. The list holds the 1,158 cells that the change removes, the gates and buffers of the old cones, which drive nothing after the change, and three tie cells of spare cells that are now in use. No cell is moved, and the five cells that the timing repair resized keep their places."
except = [
    "_29158_", "_29159_", "_29533_", "_29534_", "_29535_", "_29560_", "_29566_", "_29567_",
    "_29569_", "_29570_", "_30449_", "_30768_", "_30769_", "_30770_", "_30771_", "_30772_",
    "_30773_", "_30774_", "_30775_", "_30776_", "_30777_", "_30778_", "_30779_", "_30780_",
    "_30781_", "_30789_", "_30790_", "_30791_", "_30792_", "_30793_", "_30794_", "_30795_",
    "_30796_", "_30797_", "_30798_", "_30799_", "_30800_", "_30802_", "_31586_", "_31587_",
    "_31588_", "_31589_", "_31590_", "_31592_", "_31593_", "_31596_", "_31597_", "_34989_",
    "_35012_", "_35013_", "_35018_", "_35022_", "_35023_", "_35028_", "_35032_", "_35033_",
    "_35038_", "_35042_", "_35043_", "_35048_", "_35052_", "_35053_", "_35058_", "_35062_",
    "_35063_", "_35068_", "_35072_", "_35073_", "_35078_", "_35082_", "_35083_", "_35088_",
    "_35092_", "_35093_", "_35098_", "_35102_", "_35103_", "_35108_", "_35112_", "_35113_",
    "_35118_", "_35122_", "_35123_", "_35128_", "_35132_", "_35133_", "_35138_", "_35142_",
    "_35143_", "_35148_", "_35152_", "_35153_", "_35158_", "_35162_", "_35163_", "_35168_",
    "_35172_", "_35173_", "_35178_", "_35182_", "_35183_", "_35188_", "_35192_", "_35193_",
    "_35198_", "_35202_", "_35203_", "_35208_", "_35212_", "_35213_", "_35218_", "_35222_",
    "_35223_", "_35228_", "_35232_", "_35233_", "_35238_", "_35242_", "_35243_", "_35248_",
    "_35252_", "_35253_", "_35258_", "_35262_", "_35263_", "_35268_", "_35272_", "_35273_",
    "_35278_", "_35282_", "_35283_", "_35288_", "_35292_", "_35293_", "_35298_", "_35299_",
    "_35301_", "_35302_", "_35303_", "_35308_", "_35312_", "_35313_", "_35318_", "_35322_",
    "_35323_", "_35328_", "_35332_", "_35333_", "_35338_", "_35342_", "_35343_", "_35348_",
    "_35352_", "_35353_", "_35358_", "_35362_", "_35363_", "_35368_", "_35372_", "_35373_",
    "_35378_", "_35382_", "_35383_", "_35388_", "_35392_", "_35393_", "_35398_", "_35402_",
    "_35403_", "_35408_", "_35412_", "_35413_", "_35418_", "_35422_", "_35423_", "_35428_",
    "_35432_", "_35433_", "_35438_", "_35442_", "_35443_", "_35448_", "_35452_", "_35453_",
    "_35458_", "_35459_", "_35461_", "_35462_", "_35463_", "_35465_", "_35467_", "_35468_",
    "_35469_", "_35471_", "_35472_", "_35473_", "_35478_", "_35482_", "_35483_", "_35488_",
    "_35492_", "_35493_", "_35498_", "_35502_", "_35503_", "_35508_", "_35512_", "_35513_",
    "_35518_", "_35522_", "_35523_", "_35528_", "_35532_", "_35533_", "_35538_", "_35542_",
    "_35543_", "_35548_", "_35552_", "_35553_", "_35558_", "_35562_", "_35563_", "_35568_",
    "_35572_", "_35573_", "_35578_", "_35582_", "_35583_", "_35588_", "_35592_", "_35593_",
    "_35598_", "_35602_", "_35603_", "_35608_", "_35612_", "_35613_", "_35618_", "_35622_",
    "_35623_", "_35628_", "_35632_", "_35633_", "_35638_", "_35642_", "_35643_", "_35648_",
    "_35652_", "_35653_", "_35658_", "_35662_", "_35663_", "_35668_", "_35672_", "_35673_",
    "_35678_", "_35682_", "_35683_", "_35688_", "_35692_", "_35693_", "_35698_", "_35702_",
    "_35703_", "_35708_", "_35712_", "_35713_", "_35718_", "_35722_", "_35723_", "_35728_",
    "_35732_", "_35733_", "_35738_", "_35742_", "_35743_", "_35748_", "_35752_", "_35753_",
    "_35758_", "_35762_", "_35763_", "_35768_", "_35772_", "_35773_", "_35778_", "_35782_",
    "_35783_", "_35788_", "_35792_", "_35793_", "_35798_", "_35802_", "_35803_", "_35808_",
    "_35812_", "_35813_", "_35818_", "_35822_", "_35823_", "_35828_", "_35832_", "_35833_",
    "_35838_", "_35842_", "_35843_", "_35848_", "_35852_", "_35853_", "_35858_", "_35862_",
    "_35863_", "_35868_", "_35872_", "_35873_", "_35878_", "_35882_", "_35883_", "_35888_",
    "_35892_", "_35893_", "_35898_", "_35902_", "_35903_", "_35908_", "_35912_", "_35913_",
    "_35918_", "_35922_", "_35923_", "_35928_", "_35932_", "_35933_", "_35938_", "_35942_",
    "_35943_", "_35948_", "_35952_", "_35953_", "_35958_", "_35962_", "_35963_", "_35968_",
    "_35972_", "_35973_", "_35978_", "_35982_", "_35983_", "_35988_", "_35992_", "_35993_",
    "_35998_", "_36002_", "_36003_", "_36008_", "_36012_", "_36013_", "_36018_", "_36022_",
    "_36023_", "_36028_", "_36032_", "_36033_", "_36038_", "_36042_", "_36043_", "_36048_",
    "_36052_", "_36053_", "_36058_", "_36062_", "_36063_", "_36068_", "_36072_", "_36073_",
    "_36078_", "_36082_", "_36083_", "_36088_", "_36092_", "_36093_", "_36098_", "_36102_",
    "_36103_", "_36108_", "_36112_", "_36113_", "_36118_", "_36122_", "_36123_", "_36128_",
    "_36132_", "_36133_", "_36138_", "_36142_", "_36143_", "_36148_", "_36152_", "_36153_",
    "_36158_", "_36162_", "_36163_", "_36168_", "_36172_", "_36173_", "_36178_", "_36182_",
    "_36183_", "_36188_", "_36192_", "_36193_", "_36198_", "_36202_", "_36203_", "_36208_",
    "_36212_", "_36213_", "_36218_", "_36222_", "_36223_", "_36228_", "_36232_", "_36233_",
    "_36238_", "_36242_", "_36243_", "_36248_", "_36252_", "_36253_", "_36258_", "_36262_",
    "_36263_", "_36268_", "_36272_", "_36273_", "_36278_", "_36282_", "_36283_", "_36288_",
    "_36292_", "_36293_", "_36298_", "_36302_", "_36303_", "_36308_", "_36312_", "_36313_",
    "_36318_", "_36322_", "_36323_", "_36328_", "_36332_", "_36333_", "_36338_", "_36342_",
    "_36343_", "_36348_", "_36352_", "_36353_", "_36358_", "_36362_", "_36363_", "_36368_",
    "_36372_", "_36373_", "_36378_", "_36382_", "_36383_", "_36388_", "_36392_", "_36393_",
    "_36398_", "_36402_", "_36403_", "_36408_", "_36412_", "_36413_", "_36418_", "_36422_",
    "_36423_", "_36428_", "_36432_", "_36433_", "_36438_", "_36442_", "_36443_", "_36448_",
    "_36452_", "_36453_", "_36458_", "_36462_", "_36463_", "_36468_", "_36472_", "_36473_",
    "_36478_", "_36482_", "_36483_", "_36488_", "_36492_", "_36493_", "_36498_", "_36502_",
    "_36503_", "_36508_", "_36512_", "_36513_", "_36518_", "_36522_", "_36523_", "_36528_",
    "_36532_", "_36533_", "_36538_", "_36542_", "_36543_", "_36548_", "_36552_", "_36553_",
    "_36558_", "_36562_", "_36563_", "_36568_", "_36572_", "_36573_", "_36578_", "_36582_",
    "_36583_", "_36588_", "_36592_", "_36593_", "_36598_", "_36602_", "_36603_", "_36608_",
    "_36612_", "_36613_", "_36618_", "_36622_", "_36623_", "_36628_", "_36632_", "_36633_",
    "_36638_", "_36642_", "_36643_", "_36648_", "_36652_", "_36653_", "_36658_", "_36662_",
    "_36663_", "_36668_", "_36672_", "_36673_", "_36678_", "_36682_", "_36683_", "_36688_",
    "_36692_", "_36693_", "_36698_", "_36702_", "_36703_", "_36708_", "_36712_", "_36713_",
    "_36718_", "_36722_", "_36723_", "_36728_", "_36729_", "_36731_", "_36732_", "_36733_",
    "_36738_", "_36739_", "_36741_", "_36742_", "_36743_", "_36748_", "_36752_", "_36753_",
    "_36758_", "_36762_", "_36763_", "_36768_", "_36772_", "_36773_", "_36778_", "_36782_",
    "_36783_", "_36788_", "_36792_", "_36793_", "_36798_", "_36802_", "_36803_", "_36808_",
    "_36812_", "_36813_", "_36818_", "_36822_", "_36823_", "_36828_", "_36832_", "_36833_",
    "_36838_", "_36842_", "_36843_", "_36848_", "_36852_", "_36853_", "_36858_", "_36862_",
    "_36863_", "_36868_", "_36872_", "_36873_", "_36878_", "_36882_", "_36883_", "_36885_",
    "_36887_", "_36888_", "_36892_", "_36893_", "_36898_", "_36899_", "_36901_", "_36902_",
    "_36903_", "_36905_", "_36907_", "_36908_", "_36909_", "_36911_", "_36912_", "_36913_",
    "_36918_", "_36922_", "_36923_", "_36928_", "_36932_", "_36933_", "_36938_", "_36942_",
    "_36943_", "_36948_", "_36952_", "_36953_", "_36958_", "_36962_", "_36963_", "_36968_",
    "_36972_", "_36973_", "_36978_", "_36982_", "_36983_", "_36988_", "_36992_", "_36993_",
    "_36998_", "_37002_", "_37003_", "_37008_", "_37012_", "_37013_", "_37018_", "_37022_",
    "_37023_", "_37028_", "_37032_", "_37033_", "_37038_", "_37042_", "_37043_", "_37048_",
    "_37052_", "_37053_", "_37058_", "_37062_", "_37063_", "_37068_", "_37072_", "_37073_",
    "_37078_", "_37082_", "_37083_", "_37088_", "_37092_", "_37093_", "_37098_", "_37102_",
    "_37103_", "_37108_", "_37112_", "_37113_", "_37118_", "_37122_", "_37123_", "_37128_",
    "_37132_", "_37133_", "_37138_", "_37142_", "_37143_", "_37148_", "_37152_", "_37153_",
    "_37158_", "_37162_", "_37163_", "_37168_", "_37172_", "_37173_", "_37178_", "_37182_",
    "_37183_", "_37188_", "_37192_", "_37193_", "_37198_", "_37202_", "_37203_", "_37208_",
    "_37212_", "_37213_", "_37218_", "_37222_", "_37223_", "_37228_", "_37232_", "_37233_",
    "_37238_", "_37242_", "_37243_", "_37248_", "_37252_", "_37253_", "_37258_", "_37262_",
    "_37263_", "_37268_", "_37272_", "_37273_", "_37278_", "_37282_", "_37283_", "_37288_",
    "_37292_", "_37293_", "_37298_", "_37302_", "_37303_", "_37308_", "_37312_", "_37313_",
    "_37318_", "_37322_", "_37323_", "_37328_", "_37332_", "_37333_", "_37338_", "_37342_",
    "_37343_", "_37348_", "_37352_", "_37353_", "_37358_", "_37362_", "_37363_", "_37368_",
    "_37372_", "_37373_", "_37378_", "_37382_", "_37383_", "_37388_", "_37392_", "_37393_",
    "_37398_", "_37402_", "_37403_", "_37408_", "_37412_", "_37413_", "_37418_", "_37422_",
    "_37423_", "_37428_", "_37432_", "_37433_", "_37438_", "_37442_", "_37443_", "_37448_",
    "_37452_", "_37453_", "_37458_", "_37462_", "_37463_", "_37468_", "_37472_", "_37473_",
    "_37478_", "_37482_", "_37483_", "_37488_", "_37492_", "_37493_", "_37498_", "_37502_",
    "_37503_", "_37508_", "_37512_", "_37513_", "_37518_", "_37522_", "_37523_", "_37528_",
    "_37532_", "_37533_", "_37538_", "_37542_", "_37543_", "_37548_", "_37552_", "_37553_",
    "_37558_", "_37562_", "_37563_", "_37565_", "_37566_", "_37568_", "_37569_", "_37570_",
    "_37572_", "_37573_", "_37574_", "_37576_", "_37578_", "_37580_", "_37582_", "_37584_",
    "_37586_", "_38360_", "_38361_", "_38362_", "_38363_", "_38365_", "_38366_", "_38367_",
    "_38368_", "_38369_", "_38371_", "_38373_", "_38375_", "_38377_", "_38379_", "_38381_",
    "_38640_", "_38641_", "_38642_", "_38643_", "_38644_", "_38645_", "_38646_", "_38647_",
    "_40291_", "_40292_", "_40295_", "_40368_", "_40371_", "_43335_", "_43336_", "_43337_",
    "_43339_", "_43349_", "_43350_", "_43351_", "_43363_", "_43364_", "_43365_", "_43375_",
    "_43376_", "_43379_", "_43380_", "_43381_", "_43385_", "_43388_", "_43390_", "_43391_",
    "_43392_", "_43393_", "_43395_", "_43396_", "_43398_", "_43404_", "_43405_", "_43407_",
    "_43408_", "_43410_", "_43514_", "_43586_", "_43587_", "_43588_", "_43626_", "_43628_",
    "_43630_", "_43631_", "_43632_", "_43633_", "_43634_", "_43635_", "_43637_", "_43638_",
    "_43640_", "_43642_", "_43643_", "_43651_", "_43653_", "_43654_", "_43655_", "_43656_",
    "_43659_", "_43661_", "_43666_", "_43668_", "_43671_", "_43673_", "_43674_", "_43675_",
    "_43676_", "_43691_", "_43692_", "_43693_", "_43694_", "_43695_", "_43698_", "_43702_",
    "_43703_", "_43704_", "_43707_", "_43708_", "_43709_", "_43711_", "_43712_", "_43713_",
    "_43714_", "_43715_", "_43718_", "_43719_", "_43720_", "_43726_", "_43728_", "_43729_",
    "_43732_", "_43733_", "_43734_", "_43737_", "_43741_", "_43742_", "_43745_", "_43746_",
    "_43747_", "_43749_", "_43750_", "_43755_", "_43757_", "_43758_", "_43761_", "_43762_",
    "_43773_", "_43774_", "_43780_", "_43781_", "_43830_", "_43831_", "_43842_", "_43843_",
    "_43844_", "_43852_", "_43853_", "_43858_", "_43859_", "_43860_", "_43861_", "_43862_",
    "_43863_", "_43864_", "_43865_", "_43866_", "_43867_", "_43868_", "_43869_", "_43871_",
    "_43872_", "_43873_", "_43874_", "_43875_", "_43876_", "_43877_", "_43880_", "_43881_",
    "_43882_", "_43883_", "_43884_", "_43885_", "_43886_", "_43887_", "_43888_", "_43889_",
    "_43891_", "_43892_", "_43893_", "_43908_", "_43911_", "_43912_", "_43929_", "_43930_",
    "_43933_", "_43936_", "_43937_", "_43953_", "_43957_", "_43961_", "_43962_", "_43964_",
    "_43966_", "_43967_", "_43968_", "_43969_", "_43970_", "_43976_", "_43977_", "_43981_",
    "_43983_", "_43984_", "_43985_", "_43986_", "_44142_", "_44143_", "_44144_", "_44145_",
    "_44146_", "_44147_", "_44148_", "_44149_", "_44150_", "_44151_", "_44152_", "_44153_",
    "_44154_", "_44155_", "_44156_", "_44157_", "_44158_", "_44159_", "_44160_", "_44161_",
    "_44162_", "_44179_", "_44180_", "_44181_", "_44182_", "_44183_", "_44189_", "_44195_",
    "_44199_", "_44286_", "_44294_", "_44295_", "_44300_", "_44301_", "_44302_", "_44566_",
    "_44567_", "_44568_", "_44592_", "_44593_", "_44594_", "_44600_", "_44606_", "_44607_",
    "_44608_", "_44609_", "_44610_", "_44611_", "_44612_", "_44613_", "_44614_", "_44619_",
    "_44620_", "_44621_", "_44622_", "_44623_", "_44637_", "_44638_", "_44639_", "hold8299",
    "rebuffer1536", "rebuffer1540", "rebuffer1541", "rebuffer1542", "rebuffer1543", "rebuffer1544", "rebuffer1545", "rebuffer1546",
    "rebuffer1548", "rebuffer1553", "rebuffer1554", "rebuffer1556", "rebuffer1557", "rebuffer1558", "rebuffer1559", "rebuffer1560",
    "rebuffer1561", "rebuffer1562", "rebuffer1565", "rebuffer1566", "rebuffer1567", "rebuffer1569", "rebuffer1570", "rebuffer1571",
    "rebuffer1572", "rebuffer1574", "rebuffer1575", "rebuffer1577", "rebuffer1578", "rebuffer1579", "rebuffer1580", "rebuffer1581",
    "rebuffer1582", "rebuffer1583", "rebuffer1679", "rebuffer1687", "rebuffer1689", "rebuffer1690", "rebuffer1693", "rebuffer1694",
    "rebuffer1695", "rebuffer1701", "rebuffer1702", "rebuffer2235", "rebuffer2339", "rebuffer2372", "rebuffer2403", "rebuffer2405",
    "rebuffer2410", "rebuffer329", "rebuffer4866", "spare_tie_1", "spare_tie_3", "spare_tie_5",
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
