# soria-mdr release 1.1 sign-off: the saturation status as an ECO on the release 1.0 database
include = "signoff/soria_mdr.limits.toml"
design = "build/eco/src/design.json"
patience = 4

[vars]
layout = "build/eco/flow"
release = "build/flow"
# the database under sign-off; the rtl check's stand-in (README, "Release 1.1") runs that check
# alone on the resynthesized netlist's database with -D final=...
final = "build/eco/flow/6_final.odb"

[files]
synth = "$layout/orfs/results/asap7/soria_mdr/base/1_2_yosys.v"
odb = "$final"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the nine chains stitched after placement, and the ECO's new flops spliced into them; the RTL ties scan_out low"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage1"]
modes = ["func"]
reason = "rst_n is asynchronous and enters its two-flop synchronizer in clk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_hrst_sync.stage1"]
modes = ["func"]
reason = "hresetn is asynchronous and enters its two-flop synchronizer in hclk"

[[crossing]]
scheme = "reset"
from = ["u_hrst_sync.q"]
modes = ["func"]
reason = "the synchronized hclk reset resets the bridge's clk half through a second synchronizer in clk"

# bus bridge between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request_toggle", "u_ahb_slave.ack_toggle", "u_registers.irq"]
reason = "request and acknowledge toggles of the bridge, and the interrupt level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.address_word", "u_ahb_slave.address_write", "u_ahb_slave.write_data"]
reason = "held stable in hclk while the request toggle differs; clk captures them when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.answer_data", "u_ahb_slave.answer_error"]
reason = "held stable in clk while the acknowledge toggle differs; hclk takes them when the synchronized toggle changes"

# structure
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave tells transfers from idle and busy cycles by htrans[1] alone: NONSEQ and SEQ are both transfers"

# the release 1.0 final database is the start; pins, outline, placement and clock tree stay
# The fillers are removed for the new cells and the release's finish step fills the rows again.
# The check leaves fill out of the placement it compares, so they need no entry here: one
# named for them matched no change and failed (run r13).
[frozen]
start = "$release/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the register listed first is release 1.0's passing flag, which release 1.1 removes, and the gates after it drove only the old next states of the rewired registers and are removed by the ECO's sweep (build/eco/flow/eco_removed.txt); the registers added to the clock tree are release 1.1's new flops (the patch's synthesized difference), each hung on the nearest leaf of its own clock root or, more than eight to a leaf, on a copy of that leaf's buffer, and those copies are listed last"
except = [
    # written by eco/frozen_except.py from the edit step's lists
    # registers that the change removes
    "u_registers.passing$_SDFFE_PN0P_",
    # 599 gates swept with the old cones of the changed registers
    "_144047_",
    "_144045_",
    "_144046_",
    "_130239_",
    "_130238_",
    "_130223_",
    "_130221_",
    "_130217_",
    "_130219_",
    "_130216_",
    "_130215_",
    "_130207_",
    "_130200_",
    "_130206_",
    "_130203_",
    "_130205_",
    "_130208_",
    "_130214_",
    "_130209_",
    "_130211_",
    "_130213_",
    "_130218_",
    "_130220_",
    "_130222_",
    "_130237_",
    "_130236_",
    "_130234_",
    "_130233_",
    "_130232_",
    "_130231_",
    "_130230_",
    "_130227_",
    "_130229_",
    "_130226_",
    "_130228_",
    "_130235_",
    "_130225_",
    "_130224_",
    "_144038_",
    "_144037_",
    "_131245_",
    "_131244_",
    "_131200_",
    "_131199_",
    "_131196_",
    "_131195_",
    "_131192_",
    "_131188_",
    "_131187_",
    "_131183_",
    "_144035_",
    "_144034_",
    "_131240_",
    "_131239_",
    "_131236_",
    "_131235_",
    "_131231_",
    "_131230_",
    "_131227_",
    "_131226_",
    "_131222_",
    "_131221_",
    "_131218_",
    "_131217_",
    "_131213_",
    "_131212_",
    "_131209_",
    "_131208_",
    "_131205_",
    "_131204_",
    "_131184_",
    "_131158_",
    "_131157_",
    "_131156_",
    "_131154_",
    "_131153_",
    "_131152_",
    "_131151_",
    "_131149_",
    "_131148_",
    "_131146_",
    "_131145_",
    "_131144_",
    "_131143_",
    "_131142_",
    "_131141_",
    "_131139_",
    "_131138_",
    "hold7713",
    "_131137_",
    "_131136_",
    "_144031_",
    "_131155_",
    "_144030_",
    "_131135_",
    "_131134_",
    "_130899_",
    "_130898_",
    "_130897_",
    "_130895_",
    "_130896_",
    "_130894_",
    "_130893_",
    "_130890_",
    "_130889_",
    "hold8193",
    "_130887_",
    "_130886_",
    "hold7925",
    "_130884_",
    "_130883_",
    "_130882_",
    "_130881_",
    "_130880_",
    "_130878_",
    "_130875_",
    "hold7519",
    "_130877_",
    "_130874_",
    "_130873_",
    "hold7296",
    "_130872_",
    "_130869_",
    "_130871_",
    "_131111_",
    "_131110_",
    "_130868_",
    "_130866_",
    "_130867_",
    "_130865_",
    "_130863_",
    "_130864_",
    "_130862_",
    "_130861_",
    "_130860_",
    "_130859_",
    "hold7717",
    "_130858_",
    "_130857_",
    "hold8217",
    "_130856_",
    "_130855_",
    "_130854_",
    "_130853_",
    "_130852_",
    "_130851_",
    "_130849_",
    "_130848_",
    "_130847_",
    "_130846_",
    "_130845_",
    "_131109_",
    "_131108_",
    "_130844_",
    "_130843_",
    "_130842_",
    "_130841_",
    "_130840_",
    "_130839_",
    "_130838_",
    "_130837_",
    "_130836_",
    "_130835_",
    "_130834_",
    "_130833_",
    "_130832_",
    "_130831_",
    "_130830_",
    "_130829_",
    "_130827_",
    "_130826_",
    "_130825_",
    "_130824_",
    "hold7965",
    "_130823_",
    "_130821_",
    "_130822_",
    "_131107_",
    "_131106_",
    "_130820_",
    "_130819_",
    "_130818_",
    "_130817_",
    "_130816_",
    "hold7821",
    "_130815_",
    "_130814_",
    "hold7985",
    "_130813_",
    "_130812_",
    "_130811_",
    "_130810_",
    "_130809_",
    "_130808_",
    "_130807_",
    "_130806_",
    "_130805_",
    "_130804_",
    "_130803_",
    "_130802_",
    "_130801_",
    "_130800_",
    "_130799_",
    "_130798_",
    "_131105_",
    "_131104_",
    "_130796_",
    "_130795_",
    "_130794_",
    "_130793_",
    "_130792_",
    "_130790_",
    "_130789_",
    "_130788_",
    "hold7940",
    "_130786_",
    "_130785_",
    "_130784_",
    "_130783_",
    "_130782_",
    "_130781_",
    "hold7804",
    "_130780_",
    "_130779_",
    "_130778_",
    "_130777_",
    "_130776_",
    "_130775_",
    "_130774_",
    "_130773_",
    "_130772_",
    "_131103_",
    "_131102_",
    "_130771_",
    "_130770_",
    "_130769_",
    "_130768_",
    "_130767_",
    "_130766_",
    "_130765_",
    "_130764_",
    "_130763_",
    "_130762_",
    "_130761_",
    "_130760_",
    "_130759_",
    "_130758_",
    "_130757_",
    "_130756_",
    "_130755_",
    "_130754_",
    "_130753_",
    "_130752_",
    "_130746_",
    "_130745_",
    "_131100_",
    "_131099_",
    "_130744_",
    "_130742_",
    "_130743_",
    "_130741_",
    "_130740_",
    "_130739_",
    "_130738_",
    "_130737_",
    "_130736_",
    "_130735_",
    "hold3907",
    "_130734_",
    "_130733_",
    "_130732_",
    "_130731_",
    "_130730_",
    "_130729_",
    "_130728_",
    "_130727_",
    "_130726_",
    "_130725_",
    "_130724_",
    "_130723_",
    "_130722_",
    "_131098_",
    "_131097_",
    "_130721_",
    "_130720_",
    "_130719_",
    "_130718_",
    "_130717_",
    "_130716_",
    "_130715_",
    "_130714_",
    "hold5387",
    "_130713_",
    "_130712_",
    "_130711_",
    "_130710_",
    "_130709_",
    "hold5820",
    "_130708_",
    "_130707_",
    "_130706_",
    "_130705_",
    "hold4123",
    "_130704_",
    "_130703_",
    "hold4958",
    "_130702_",
    "_130701_",
    "_130700_",
    "_130699_",
    "_131094_",
    "_131093_",
    "_130698_",
    "_130696_",
    "_130697_",
    "_130695_",
    "_130694_",
    "_130693_",
    "_130692_",
    "_130691_",
    "_130690_",
    "_130689_",
    "_130688_",
    "_130687_",
    "_130686_",
    "_130685_",
    "_130684_",
    "_130683_",
    "_130682_",
    "_130681_",
    "_130680_",
    "hold7653",
    "_130679_",
    "_130678_",
    "_130677_",
    "_130676_",
    "_131091_",
    "_131090_",
    "_130675_",
    "_130674_",
    "_130671_",
    "hold7817",
    "_130669_",
    "_130668_",
    "_144029_",
    "_144028_",
    "_130749_",
    "_130748_",
    "_131088_",
    "_131087_",
    "_131133_",
    "_131132_",
    "_130670_",
    "_131085_",
    "_131084_",
    "_131083_",
    "_131082_",
    "_131081_",
    "_131080_",
    "_131079_",
    "_131078_",
    "_131077_",
    "_131076_",
    "_131075_",
    "_131074_",
    "_131073_",
    "_131071_",
    "_131072_",
    "_131070_",
    "_131069_",
    "_131068_",
    "_131067_",
    "hold8488",
    "_131066_",
    "_131064_",
    "_131063_",
    "_131062_",
    "_131130_",
    "_131129_",
    "_131061_",
    "_131060_",
    "_131059_",
    "_131058_",
    "_131057_",
    "_131055_",
    "hold8037",
    "_131056_",
    "_131054_",
    "_131053_",
    "hold7551",
    "_131052_",
    "_131051_",
    "_131050_",
    "_131049_",
    "_131048_",
    "_131047_",
    "_131046_",
    "_131044_",
    "_131045_",
    "hold3713",
    "_131043_",
    "_131042_",
    "_131041_",
    "_131040_",
    "_131039_",
    "_131128_",
    "_131127_",
    "_131038_",
    "_131037_",
    "_131036_",
    "_131035_",
    "_131034_",
    "hold7566",
    "_131033_",
    "_131032_",
    "hold4987",
    "_131031_",
    "_131030_",
    "hold5350",
    "_131029_",
    "_131028_",
    "_131027_",
    "_131026_",
    "_131025_",
    "_131024_",
    "_131023_",
    "_131022_",
    "_131021_",
    "_131020_",
    "_131019_",
    "_131018_",
    "_131017_",
    "_131016_",
    "_131126_",
    "_131125_",
    "_131124_",
    "_131015_",
    "_131014_",
    "_131012_",
    "_131011_",
    "_131010_",
    "_131009_",
    "_131008_",
    "hold3460",
    "_131007_",
    "_131006_",
    "hold3510",
    "_131005_",
    "_131004_",
    "_131003_",
    "_131002_",
    "_131001_",
    "_131000_",
    "_130999_",
    "_130998_",
    "_130870_",
    "_130876_",
    "_130892_",
    "_130996_",
    "_130995_",
    "_130994_",
    "_130992_",
    "_130993_",
    "hold4094",
    "_131123_",
    "_131122_",
    "hold7328",
    "_130991_",
    "_130990_",
    "_130989_",
    "_130988_",
    "_130987_",
    "_130986_",
    "_130985_",
    "_130984_",
    "_130983_",
    "_130982_",
    "_130981_",
    "_130980_",
    "hold7529",
    "_130979_",
    "_130978_",
    "_130977_",
    "_130976_",
    "_130975_",
    "_130974_",
    "hold8373",
    "_130973_",
    "_130972_",
    "_130971_",
    "_130970_",
    "hold7409",
    "_130969_",
    "_131121_",
    "_131120_",
    "_131119_",
    "_130968_",
    "_130967_",
    "_130966_",
    "_130965_",
    "_130964_",
    "_130963_",
    "_130962_",
    "_130961_",
    "hold5993",
    "_130960_",
    "_130959_",
    "_130958_",
    "_130957_",
    "_130956_",
    "_130955_",
    "hold5830",
    "_130954_",
    "_130953_",
    "_130952_",
    "_130951_",
    "hold7390",
    "_130950_",
    "_130949_",
    "_130948_",
    "_130946_",
    "_130947_",
    "_131118_",
    "_131117_",
    "_131116_",
    "hold6677",
    "_130945_",
    "_130944_",
    "_130943_",
    "_130942_",
    "_130941_",
    "_130940_",
    "_130939_",
    "_130938_",
    "_130937_",
    "_130936_",
    "hold6074",
    "_130935_",
    "_130934_",
    "hold3781",
    "_130933_",
    "_130932_",
    "hold8286",
    "_130931_",
    "_130930_",
    "_130929_",
    "_130928_",
    "hold4003",
    "_130927_",
    "_130926_",
    "hold7245",
    "_130925_",
    "_130924_",
    "_130923_",
    "_131115_",
    "_131114_",
    "_130922_",
    "_130921_",
    "_130920_",
    "_130919_",
    "_130918_",
    "hold7846",
    "_130917_",
    "_130916_",
    "_130915_",
    "_130914_",
    "_130913_",
    "_130912_",
    "_130911_",
    "hold6985",
    "_130910_",
    "_130909_",
    "_130908_",
    "_130907_",
    "hold7482",
    "_130906_",
    "_130905_",
    "_130904_",
    "_130903_",
    "_130902_",
    "_130901_",
    "_130885_",
    "_130787_",
    "_130888_",
    "_130791_",
    "_130900_",
    "_130797_",
    "_131113_",
    "_131101_",
    "_130667_",
    "_131112_",
    "_131086_",
    "_130666_",
    "_130661_",
    "_130665_",
    "_131092_",
    "_144036_",
    "_130660_",
    "_130659_",
    # 227 new sinks of the clock tree
    "u_registers.irq_enable[4]$_SDFFE_PN0P_",
    "u_tone.residual_re_clipped$_DFFE_PP_",
    "u_tone.residual_im_clipped$_DFFE_PP_",
    "u_transform.u_multiplier.clipped$_DFF_P_",
    "u_transform.lower_clipped[1]$_DFF_P_",
    "u_transform.lower_clipped[2]$_DFF_P_",
    "u_transform.clip$_DFF_P_",
    "u_sequencer.run_clipped$_SDFFE_PP0P_",
    "u_registers.irq_status[4]$_SDFF_PN0_",
    "u_registers.kept_lag[0]$_DFF_P_",
    "u_registers.kept_lag[1]$_DFF_P_",
    "u_registers.kept_lag[2]$_DFF_P_",
    "u_registers.kept_lag[3]$_DFF_P_",
    "u_registers.kept_lag[4]$_DFF_P_",
    "u_registers.kept_lag[5]$_DFF_P_",
    "u_registers.kept_lag[6]$_DFF_P_",
    "u_registers.kept_lag[7]$_DFF_P_",
    "u_registers.kept_lag[8]$_DFF_P_",
    "u_registers.kept_lag[9]$_DFF_P_",
    "u_registers.kept_pass[0]$_DFF_P_",
    "u_registers.kept_pass[10]$_DFF_P_",
    "u_registers.kept_pass[11]$_DFF_P_",
    "u_registers.kept_pass[12]$_DFF_P_",
    "u_registers.kept_pass[13]$_DFF_P_",
    "u_registers.kept_pass[14]$_DFF_P_",
    "u_registers.kept_pass[15]$_DFF_P_",
    "u_registers.kept_pass[1]$_DFF_P_",
    "u_registers.kept_pass[2]$_DFF_P_",
    "u_registers.kept_pass[3]$_DFF_P_",
    "u_registers.kept_pass[4]$_DFF_P_",
    "u_registers.kept_pass[5]$_DFF_P_",
    "u_registers.kept_pass[6]$_DFF_P_",
    "u_registers.kept_pass[7]$_DFF_P_",
    "u_registers.kept_pass[8]$_DFF_P_",
    "u_registers.kept_pass[9]$_DFF_P_",
    "u_registers.kept_sums[0]$_DFF_P_",
    "u_registers.kept_sums[100]$_DFF_P_",
    "u_registers.kept_sums[101]$_DFF_P_",
    "u_registers.kept_sums[102]$_DFF_P_",
    "u_registers.kept_sums[103]$_DFF_P_",
    "u_registers.kept_sums[104]$_DFF_P_",
    "u_registers.kept_sums[105]$_DFF_P_",
    "u_registers.kept_sums[106]$_DFF_P_",
    "u_registers.kept_sums[107]$_DFF_P_",
    "u_registers.kept_sums[108]$_DFF_P_",
    "u_registers.kept_sums[109]$_DFF_P_",
    "u_registers.kept_sums[10]$_DFF_P_",
    "u_registers.kept_sums[110]$_DFF_P_",
    "u_registers.kept_sums[111]$_DFF_P_",
    "u_registers.kept_sums[112]$_DFF_P_",
    "u_registers.kept_sums[113]$_DFF_P_",
    "u_registers.kept_sums[114]$_DFF_P_",
    "u_registers.kept_sums[115]$_DFF_P_",
    "u_registers.kept_sums[116]$_DFF_P_",
    "u_registers.kept_sums[117]$_DFF_P_",
    "u_registers.kept_sums[118]$_DFF_P_",
    "u_registers.kept_sums[119]$_DFF_P_",
    "u_registers.kept_sums[11]$_DFF_P_",
    "u_registers.kept_sums[120]$_DFF_P_",
    "u_registers.kept_sums[121]$_DFF_P_",
    "u_registers.kept_sums[122]$_DFF_P_",
    "u_registers.kept_sums[123]$_DFF_P_",
    "u_registers.kept_sums[124]$_DFF_P_",
    "u_registers.kept_sums[125]$_DFF_P_",
    "u_registers.kept_sums[126]$_DFF_P_",
    "u_registers.kept_sums[127]$_DFF_P_",
    "u_registers.kept_sums[128]$_DFF_P_",
    "u_registers.kept_sums[129]$_DFF_P_",
    "u_registers.kept_sums[12]$_DFF_P_",
    "u_registers.kept_sums[130]$_DFF_P_",
    "u_registers.kept_sums[131]$_DFF_P_",
    "u_registers.kept_sums[132]$_DFF_P_",
    "u_registers.kept_sums[133]$_DFF_P_",
    "u_registers.kept_sums[134]$_DFF_P_",
    "u_registers.kept_sums[135]$_DFF_P_",
    "u_registers.kept_sums[136]$_DFF_P_",
    "u_registers.kept_sums[137]$_DFF_P_",
    "u_registers.kept_sums[138]$_DFF_P_",
    "u_registers.kept_sums[139]$_DFF_P_",
    "u_registers.kept_sums[13]$_DFF_P_",
    "u_registers.kept_sums[140]$_DFF_P_",
    "u_registers.kept_sums[141]$_DFF_P_",
    "u_registers.kept_sums[142]$_DFF_P_",
    "u_registers.kept_sums[143]$_DFF_P_",
    "u_registers.kept_sums[144]$_DFF_P_",
    "u_registers.kept_sums[145]$_DFF_P_",
    "u_registers.kept_sums[146]$_DFF_P_",
    "u_registers.kept_sums[147]$_DFF_P_",
    "u_registers.kept_sums[148]$_DFF_P_",
    "u_registers.kept_sums[149]$_DFF_P_",
    "u_registers.kept_sums[14]$_DFF_P_",
    "u_registers.kept_sums[150]$_DFF_P_",
    "u_registers.kept_sums[151]$_DFF_P_",
    "u_registers.kept_sums[152]$_DFF_P_",
    "u_registers.kept_sums[153]$_DFF_P_",
    "u_registers.kept_sums[154]$_DFF_P_",
    "u_registers.kept_sums[155]$_DFF_P_",
    "u_registers.kept_sums[156]$_DFF_P_",
    "u_registers.kept_sums[157]$_DFF_P_",
    "u_registers.kept_sums[158]$_DFF_P_",
    "u_registers.kept_sums[159]$_DFF_P_",
    "u_registers.kept_sums[15]$_DFF_P_",
    "u_registers.kept_sums[160]$_DFF_P_",
    "u_registers.kept_sums[161]$_DFF_P_",
    "u_registers.kept_sums[162]$_DFF_P_",
    "u_registers.kept_sums[163]$_DFF_P_",
    "u_registers.kept_sums[164]$_DFF_P_",
    "u_registers.kept_sums[165]$_DFF_P_",
    "u_registers.kept_sums[166]$_DFF_P_",
    "u_registers.kept_sums[167]$_DFF_P_",
    "u_registers.kept_sums[168]$_DFF_P_",
    "u_registers.kept_sums[169]$_DFF_P_",
    "u_registers.kept_sums[16]$_DFF_P_",
    "u_registers.kept_sums[170]$_DFF_P_",
    "u_registers.kept_sums[171]$_DFF_P_",
    "u_registers.kept_sums[172]$_DFF_P_",
    "u_registers.kept_sums[173]$_DFF_P_",
    "u_registers.kept_sums[174]$_DFF_P_",
    "u_registers.kept_sums[175]$_DFF_P_",
    "u_registers.kept_sums[176]$_DFF_P_",
    "u_registers.kept_sums[177]$_DFF_P_",
    "u_registers.kept_sums[178]$_DFF_P_",
    "u_registers.kept_sums[179]$_DFF_P_",
    "u_registers.kept_sums[17]$_DFF_P_",
    "u_registers.kept_sums[180]$_DFF_P_",
    "u_registers.kept_sums[181]$_DFF_P_",
    "u_registers.kept_sums[182]$_DFF_P_",
    "u_registers.kept_sums[183]$_DFF_P_",
    "u_registers.kept_sums[184]$_DFF_P_",
    "u_registers.kept_sums[185]$_DFF_P_",
    "u_registers.kept_sums[186]$_DFF_P_",
    "u_registers.kept_sums[187]$_DFF_P_",
    "u_registers.kept_sums[188]$_DFF_P_",
    "u_registers.kept_sums[189]$_DFF_P_",
    "u_registers.kept_sums[18]$_DFF_P_",
    "u_registers.kept_sums[190]$_DFF_P_",
    "u_registers.kept_sums[191]$_DFF_P_",
    "u_registers.kept_sums[19]$_DFF_P_",
    "u_registers.kept_sums[1]$_DFF_P_",
    "u_registers.kept_sums[20]$_DFF_P_",
    "u_registers.kept_sums[21]$_DFF_P_",
    "u_registers.kept_sums[22]$_DFF_P_",
    "u_registers.kept_sums[23]$_DFF_P_",
    "u_registers.kept_sums[24]$_DFF_P_",
    "u_registers.kept_sums[25]$_DFF_P_",
    "u_registers.kept_sums[26]$_DFF_P_",
    "u_registers.kept_sums[27]$_DFF_P_",
    "u_registers.kept_sums[28]$_DFF_P_",
    "u_registers.kept_sums[29]$_DFF_P_",
    "u_registers.kept_sums[2]$_DFF_P_",
    "u_registers.kept_sums[30]$_DFF_P_",
    "u_registers.kept_sums[31]$_DFF_P_",
    "u_registers.kept_sums[32]$_DFF_P_",
    "u_registers.kept_sums[33]$_DFF_P_",
    "u_registers.kept_sums[34]$_DFF_P_",
    "u_registers.kept_sums[35]$_DFF_P_",
    "u_registers.kept_sums[36]$_DFF_P_",
    "u_registers.kept_sums[37]$_DFF_P_",
    "u_registers.kept_sums[38]$_DFF_P_",
    "u_registers.kept_sums[39]$_DFF_P_",
    "u_registers.kept_sums[3]$_DFF_P_",
    "u_registers.kept_sums[40]$_DFF_P_",
    "u_registers.kept_sums[41]$_DFF_P_",
    "u_registers.kept_sums[42]$_DFF_P_",
    "u_registers.kept_sums[43]$_DFF_P_",
    "u_registers.kept_sums[44]$_DFF_P_",
    "u_registers.kept_sums[45]$_DFF_P_",
    "u_registers.kept_sums[46]$_DFF_P_",
    "u_registers.kept_sums[47]$_DFF_P_",
    "u_registers.kept_sums[48]$_DFF_P_",
    "u_registers.kept_sums[49]$_DFF_P_",
    "u_registers.kept_sums[4]$_DFF_P_",
    "u_registers.kept_sums[50]$_DFF_P_",
    "u_registers.kept_sums[51]$_DFF_P_",
    "u_registers.kept_sums[52]$_DFF_P_",
    "u_registers.kept_sums[53]$_DFF_P_",
    "u_registers.kept_sums[54]$_DFF_P_",
    "u_registers.kept_sums[55]$_DFF_P_",
    "u_registers.kept_sums[56]$_DFF_P_",
    "u_registers.kept_sums[57]$_DFF_P_",
    "u_registers.kept_sums[58]$_DFF_P_",
    "u_registers.kept_sums[59]$_DFF_P_",
    "u_registers.kept_sums[5]$_DFF_P_",
    "u_registers.kept_sums[60]$_DFF_P_",
    "u_registers.kept_sums[61]$_DFF_P_",
    "u_registers.kept_sums[62]$_DFF_P_",
    "u_registers.kept_sums[63]$_DFF_P_",
    "u_registers.kept_sums[64]$_DFF_P_",
    "u_registers.kept_sums[65]$_DFF_P_",
    "u_registers.kept_sums[66]$_DFF_P_",
    "u_registers.kept_sums[67]$_DFF_P_",
    "u_registers.kept_sums[68]$_DFF_P_",
    "u_registers.kept_sums[69]$_DFF_P_",
    "u_registers.kept_sums[6]$_DFF_P_",
    "u_registers.kept_sums[70]$_DFF_P_",
    "u_registers.kept_sums[71]$_DFF_P_",
    "u_registers.kept_sums[72]$_DFF_P_",
    "u_registers.kept_sums[73]$_DFF_P_",
    "u_registers.kept_sums[74]$_DFF_P_",
    "u_registers.kept_sums[75]$_DFF_P_",
    "u_registers.kept_sums[76]$_DFF_P_",
    "u_registers.kept_sums[77]$_DFF_P_",
    "u_registers.kept_sums[78]$_DFF_P_",
    "u_registers.kept_sums[79]$_DFF_P_",
    "u_registers.kept_sums[7]$_DFF_P_",
    "u_registers.kept_sums[80]$_DFF_P_",
    "u_registers.kept_sums[81]$_DFF_P_",
    "u_registers.kept_sums[82]$_DFF_P_",
    "u_registers.kept_sums[83]$_DFF_P_",
    "u_registers.kept_sums[84]$_DFF_P_",
    "u_registers.kept_sums[85]$_DFF_P_",
    "u_registers.kept_sums[86]$_DFF_P_",
    "u_registers.kept_sums[87]$_DFF_P_",
    "u_registers.kept_sums[88]$_DFF_P_",
    "u_registers.kept_sums[89]$_DFF_P_",
    "u_registers.kept_sums[8]$_DFF_P_",
    "u_registers.kept_sums[90]$_DFF_P_",
    "u_registers.kept_sums[91]$_DFF_P_",
    "u_registers.kept_sums[92]$_DFF_P_",
    "u_registers.kept_sums[93]$_DFF_P_",
    "u_registers.kept_sums[94]$_DFF_P_",
    "u_registers.kept_sums[95]$_DFF_P_",
    "u_registers.kept_sums[96]$_DFF_P_",
    "u_registers.kept_sums[97]$_DFF_P_",
    "u_registers.kept_sums[98]$_DFF_P_",
    "u_registers.kept_sums[99]$_DFF_P_",
    "u_registers.kept_sums[9]$_DFF_P_",
    # 10 copies of leaf buffers for the new registers
    "eco_clock_0",
    "eco_clock_1",
    "eco_clock_2",
    "eco_clock_3",
    "eco_clock_4",
    "eco_clock_5",
    "eco_clock_6",
    "eco_clock_7",
    "eco_clock_8",
    "eco_clock_9",
]

# Bounds on the frozen figures, from the patch's synthesized difference (runs/r19_eco_copy.rst)
# The cones of the 227 new and 221 rewired registers hold 2,830 cells of the resynthesized
# netlist (2,603 gates and the 227 registers); buffers for the release outputs under 60 ps of
# slack, the leaf-buffer copies and the repair of the new cones may add a tenth more.
[[goal]]
figure = "cells_added"
max = 3110

# the sweep removes exactly the 599 gates that drove only the old next states of the rewired
# registers, and the passing flag goes with them
[[goal]]
figure = "cells_removed"
max = 600

[[goal]]
figure = "cells_moved"
max = 0

# threshold-voltage swaps on the six register-read paths that the release passed by 6.8 to
# 14.3 ps, twelve cells each, which the ECO's new loads and wires can slow
[[goal]]
figure = "cells_resized"
max = 72

# the route step gives new guides to the 4,068 nets that reach a new cell or lost a pin, and then
# routes in detail every signal net outside the clock tree and the clock nets of new registers,
# 90,863 nets in run r20; the bound leaves room for the nets of the swap rounds' few cells
[[goal]]
figure = "nets_rerouted"
max = 91000
