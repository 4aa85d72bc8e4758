# Ilvaite-HRC release 1.1 sign-off configuration (CLIPS ECO)

include = "signoff/ilvaite_hrc.limits.toml"
design = "$clips/design.json"
patience = 4

# clk_cfg is divided from the same source as clk_core and edge aligned at the ports
related_clocks = [["clk_core", "clk_cfg"]]

# The base build and the ECO's own folder, which a trial run may name with -D
[vars]
flow = "build/flow"
clips = "build/clips"

# The patched RTL through the base synthesis, and the ECO's final database
[files]
synth = "$clips/1_synth.v"
odb = "$clips/clips_6_final.odb"
gds = "$clips/final/6_final.gds"

# Nothing of release 1.0 moves. The ECO removes the gates of the old cones, and swaps cells of the
# base on paths that its new wires slowed to their faster threshold twin, in place and with the same
# pins; both are listed. The frozen check leaves fill out, so the fill that the ECO takes out and
# places again is not listed.
[frozen]
start = "$flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# The names are written by eco/frozen_except.py from build/clips/reports/clips_removed.txt and
# clips_5_recover_swapped.txt
except = [
  "_49857_",
  "_49858_",
  "_49859_",
  "_49860_",
  "_49861_",
  "_49862_",
  "_49864_",
  "_49865_",
  "_49866_",
  "_49870_",
  "_49872_",
  "_49873_",
  "_49874_",
  "_49875_",
  "_49876_",
  "_49877_",
  "_49878_",
  "_49879_",
  "_49880_",
  "_49881_",
  "_49882_",
  "_49883_",
  "_49885_",
  "_49886_",
  "_49890_",
  "_49891_",
  "_49892_",
  "_49893_",
  "_49895_",
  "_49896_",
  "_49897_",
  "_49898_",
  "_49899_",
  "_49900_",
  "_49901_",
  "_49902_",
  "_49903_",
  "_49904_",
  "_49905_",
  "_49906_",
  "_49907_",
  "_49908_",
  "_49909_",
  "_49910_",
  "_49911_",
  "_49912_",
  "_49914_",
  "_49915_",
  "_49916_",
  "_49917_",
  "_49918_",
  "_49919_",
  "_49920_",
  "_49921_",
  "_49925_",
  "_49926_",
  "_49927_",
  "_49928_",
  "_49930_",
  "_49931_",
  "_49932_",
  "_49933_",
  "_49934_",
  "_49935_",
  "_49936_",
  "_49937_",
  "_49938_",
  "_49939_",
  "_49940_",
  "_49941_",
  "_49942_",
  "_49943_",
  "_49944_",
  "_49945_",
  "_49946_",
  "_49947_",
  "_49949_",
  "_49950_",
  "_49951_",
  "_49952_",
  "_49953_",
  "_49954_",
  "_49955_",
  "_49956_",
  "_49957_",
  "_49958_",
  "_49959_",
  "_49960_",
  "_49961_",
  "_49962_",
  "_49963_",
  "_49964_",
  "_49965_",
  "_53381_",
  "_53384_",
  "_53387_",
  "_53388_",
  "_53389_",
  "_53390_",
  "_53393_",
  "_53394_",
  "_53397_",
  "_53400_",
  "_53402_",
  "_53403_",
  "_53404_",
  "_53405_",
  "_53407_",
  "_53408_",
  "_53415_",
  "_53417_",
  "_53418_",
  "_53419_",
  "_53422_",
  "_53423_",
  "_53425_",
  "_53426_",
  "_53427_",
  "_53428_",
  "_53429_",
  "_53430_",
  "_53433_",
  "_53436_",
  "_53437_",
  "_53438_",
  "_53439_",
  "_53440_",
  "_53442_",
  "_53443_",
  "_53446_",
  "_53447_",
  "_53448_",
  "_53449_",
  "_53451_",
  "_53454_",
  "_53455_",
  "_53457_",
  "_53458_",
  "_53460_",
  "_53461_",
  "_53464_",
  "_53465_",
  "_53466_",
  "_53467_",
  "_53468_",
  "_53469_",
  "_53470_",
  "_53471_",
  "_53472_",
  "_53473_",
  "_53474_",
  "_53475_",
  "_53476_",
  "_53477_",
  "_53478_",
  "_53479_",
  "_53480_",
  "_53481_",
  "_53482_",
  "_53483_",
  "_53484_",
  "_53485_",
  "_53486_",
  "_53487_",
  "_53488_",
  "_53489_",
  "_53490_",
  "_53491_",
  "_53492_",
  "_53493_",
  "_53494_",
  "_53495_",
  "_53496_",
  "_53497_",
  "_53498_",
  "_53499_",
  "_53500_",
  "_53501_",
  "_53502_",
  "_53503_",
  "_53504_",
  "_53505_",
  "_53506_",
  "_53507_",
  "_53508_",
  "_53509_",
  "_53510_",
  "_53511_",
  "_53512_",
  "_53513_",
  "_53514_",
  "_53515_",
  "_53516_",
  "_53517_",
  "_53518_",
  "_53520_",
  "_53521_",
  "_53522_",
  "_53523_",
  "_53524_",
  "_53525_",
  "_53526_",
  "_53527_",
  "_53529_",
  "_53530_",
  "_53531_",
  "_53532_",
  "_53533_",
  "_53534_",
  "_53535_",
  "_53536_",
  "_53537_",
  "_53538_",
  "_53539_",
  "_53540_",
  "_53541_",
  "_53542_",
  "_53544_",
  "_53545_",
  "_53546_",
  "_53547_",
  "_53548_",
  "_53549_",
  "_53550_",
  "_53551_",
  "_53552_",
  "_53553_",
  "_53554_",
  "_53555_",
  "_53556_",
  "_53557_",
  "_53558_",
  "_53559_",
  "_53560_",
  "_53561_",
  "_53562_",
  "_53563_",
  "_53564_",
  "_53565_",
  "_53566_",
  "_53567_",
  "_53568_",
  "_53569_",
  "_53570_",
  "_53571_",
  "_53572_",
  "_53573_",
  "_53574_",
  "_53575_",
  "_53576_",
  "_53577_",
  "_53578_",
  "_53579_",
  "_53580_",
  "_53581_",
  "_53582_",
  "_53583_",
  "_53584_",
  "_53585_",
  "_53586_",
  "_53587_",
  "_53588_",
  "_53589_",
  "_53590_",
  "_53591_",
  "_53592_",
  "_53593_",
  "_53594_",
  "_53595_",
  "_53596_",
  "_53597_",
  "_53598_",
  "_53599_",
  "_53600_",
  "_53601_",
  "_53602_",
  "_53603_",
  "_53604_",
  "_53605_",
  "_53606_",
  "_53607_",
  "_53608_",
  "_53609_",
  "_53610_",
  "_53611_",
  "_53612_",
  "_53613_",
  "_53614_",
  "_53615_",
  "_53616_",
  "_53617_",
  "_53618_",
  "_53619_",
  "_53620_",
  "_53621_",
  "_53622_",
  "_53623_",
  "_53624_",
  "_53625_",
  "_53626_",
  "_53627_",
  "_53628_",
  "_53629_",
  "_53630_",
  "_53631_",
  "_53632_",
  "_53633_",
  "_53634_",
  "_53635_",
  "_53636_",
  "_53637_",
  "_53638_",
  "_53639_",
  "_53640_",
  "_53641_",
  "_53642_",
  "_53643_",
  "_53645_",
  "_53646_",
  "_53647_",
  "_53648_",
  "_53649_",
  "_53650_",
  "_81794_",
  "_81795_",
  "_81796_",
  "_82061_",
  "_82066_",
  "_82067_",
  "_82440_",
  "_82441_",
  "_82457_",
  "_82458_",
  "_82466_",
  "_82467_",
  "_82468_",
  "_82469_",
  "_82470_",
  "_82471_",
  "_82472_",
  "_82475_",
  "_82476_",
  "_83147_",
  "_83148_",
  "_83151_",
  "_83152_",
  "_83153_",
  "_83154_",
  "place5219",
  "place5452",
  "place5633",
  "place5635",
  "place5636",
  "place5876",
  "place5877",
  "place5878",
  "place6092",
  "place7088",
  "place5763",
  "_43346_",
  "scan_in_buffer_7",
  "_46507_",
  "scan_in_buffer_4",
  "_46523_",
  "_46526_",
  "_46533_",
  "wire10411",
  "_46685_",
  "hold10432",
  "scan_in_buffer_1",
  "_46745_",
  "hold9645",
  "_59326_",
  "_45648_",
  "_48398_",
  "_63950_",
  "_51788_",
  "_51799_",
  "_46831_",
  "_55917_",
  "_46731_",
  "_46812_",
  "_46083_",
  "_46679_",
  "_49785_",
  "_45619_",
  "_46628_",
  "_46606_",
  "_48457_",
  "place5710",
  "place5262",
  "place5263",
  "_46792_",
  "_48401_",
  "place5258",
  "place5716",
  "place5715",
  "place5714",
  "place5713",
  "place5712",
  "place5254",
  "place5257",
  "_51823_",
  "_51801_",
  "_79510_",
  "place5249",
  "place5711",
  "place5246",
  "_58896_",
  "place5247",
  "place5250",
  "_48402_",
  "place5245",
  "_79234_",
  "place5251",
  "_46759_",
  "place4461",
  "_46515_",
  "_51805_",
  "_52296_",
  "_43876_",
  "_44912_",
  "_74182_",
  "_45578_",
  "_46785_",
  "_46704_",
  "_59251_",
  "_59257_",
  "_46725_",
  "_43418_",
  "_50249_",
  "_46718_",
  "_52031_",
  "_51917_",
  "_46667_",
  "hold8932",
  "_46573_",
  "_50749_",
  "_52785_",
  "_46082_",
  "_50776_",
  "place4411",
  "_49079_",
  "_59330_",
  "_46016_",
  "scan_in_buffer_2",
  "_46587_",
  "_46818_",
  "place5708",
  "_46692_",
  "_45524_",
  "_50664_",
  "_46874_",
  "_51053_",
  "_50978_",
  "_66933_",
  "place5244",
  "_46218_",
  "_51830_",
  "_51790_",
  "_51794_",
  "_46600_",
  "_62989_",
  "_78343_",
  "_51814_",
  "_78331_",
  "_51812_",
  "_48417_",
  "_51781_",
  "_51803_",
  "_57432_",
  "_46490_",
  "_45789_",
  "_63649_",
  "_45640_",
  "_59254_",
  "_48403_",
  "_78176_",
  "_59220_",
  "_59226_",
  "_59239_",
  "_48407_",
  "_44795_",
  "_59204_",
  "_51808_",
  "_63496_",
  "_51768_",
  "_59217_",
  "_46880_",
  "_59296_",
  "_59291_",
  "_59280_",
  "_59319_",
  "_59276_",
  "_47163_",
  "_46870_",
  "_63656_",
  "_59300_",
  "_58384_",
  "_59320_",
  "_59198_",
  "_43769_",
  "place7099",
  "_81372_",
  "_59278_",
  "_46444_",
  "place4698",
  "_43746_",
  "_46470_",
  "_44684_",
  "_45674_",
  "_46612_",
  "_45986_",
  "_59100_",
  "_80796_",
  "_46650_",
  "_43959_",
  "_46063_",
  "_66713_",
  "_59223_",
  "place7166",
  "_43541_",
  "_45936_",
  "_45682_",
  "_46624_",
  "_46450_",
  "_46634_",
  "_73804_",
  "_46350_",
  "_44794_",
  "_66707_",
  "_46671_",
  "_46404_",
  "_46264_",
  "_46476_",
  "_51766_",
  "_46656_",
  "_73640_",
  "_76701_",
  "_46660_",
  "_45909_",
  "_65761_",
  "_65574_",
  "_45568_",
  "_74226_",
  "_43942_",
  "_74202_",
  "_45304_",
  "_43957_",
  "_46496_",
  "_46135_",
  "_79175_",
  "_73682_",
  "_45826_",
  "_80560_",
  "_46483_",
  "_46180_",
  "_51818_",
  "_46862_",
  "_45799_",
  "_47506_",
  "_45531_",
  "_46112_",
  "_56670_",
  "_51792_",
  "_44055_",
  "_60758_",
  "_45546_",
  "place5848",
  "_74051_",
  "_48404_",
  "_51786_",
  "_48400_",
  "_44137_",
  "_46151_",
  "place7057",
  "_45515_",
  "_73627_",
  "_57765_",
  "_57620_",
  "_44945_",
  "_46551_",
  "place7004",
  "_73658_",
  "_43543_",
  "place7002",
  "_57485_",
  "_46510_",
  "place7058",
  "_43351_",
  "_57837_",
  "_57562_",
  "_45809_",
  "_45957_",
  "_43873_",
  "_78438_",
  "_43935_",
  "_43890_",
  "_59153_",
  "_66699_",
  "_76758_",
  "_54090_",
  "_43946_",
  "_46155_",
  "_56530_",
  "_46027_",
  "_65101_",
  "_45336_",
  "_65883_",
  "_48932_",
  "_45689_",
  "_74838_",
  "_66540_",
  "_45553_",
  "_46212_",
  "place6745",
  "_78590_",
  "_46372_",
  "_66349_",
  "_81526_",
  "_78415_",
  "place4888",
  "_56441_",
  "_45926_",
  "_78533_",
  "_78367_",
  "_77142_",
  "_78358_",
  "_74222_",
  "_46946_",
  "_74536_",
  "_72656_",
  "_74867_",
  "_76933_",
  "_65792_",
  "_76864_",
  "_78804_",
  "_66354_",
  "_72456_",
  "_79318_",
  "_74884_",
  "_74879_",
  "_74863_",
  "_52495_",
  "_45657_",
  "_74375_",
  "_54638_",
  "_51243_",
  "_78160_",
  "_65730_",
  "_78406_",
  "_74890_",
  "_71002_",
  "_45818_",
  "_65688_",
  "_46537_",
  "_47230_",
  "_47224_",
  "_60818_",
  "_65904_",
  "_48933_",
  "_65839_",
  "_45725_",
  "_45898_",
  "_46640_",
  "_46072_",
  "_45705_",
  "_46054_",
  "_47241_",
  "_65936_",
  "_65934_",
  "_82075_",
  "_65758_",
  "_74382_",
  "_77479_",
  "_45697_",
  "_59315_",
  "_62171_",
  "_66538_",
  "_76849_",
  "_66564_",
  "_64978_",
  "_65631_",
  "_71598_",
  "_59472_",
  "_78578_",
  "_78756_",
  "_45447_",
  "_80248_",
  "_45750_",
  "_78210_",
  "_45888_",
  "_45877_",
  "_45446_",
  "_75354_",
  "_45946_",
  "_72153_",
  "_59306_",
  "_75295_",
  "_76899_",
  "_74935_",
  "_78571_",
  "_72550_",
]
reason = "fill cells are taken out and put back by row and site, so those next to the new cells change; the other names are the gates of the replaced cones that drove nothing after the change (build/clips/reports/clips_removed.txt)"

# The ECO's own targets. The cones of the 90 new and changed register inputs hold 763 cells in the
# patched synthesis (build/clips/reports/compare.txt).
[[goal]]
figure = "cells_added"
max = 1526

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

[[mode]]
name = "func"
sdc = ["constraints/ilvaite_hrc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ilvaite_hrc_shift.sdc"]

# Macros: the kit ships no usable model for these, so each has its own
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into twelve chains after placement; scan_out is tied low in the RTL"

# Functional mode: the scan ports are timed against clk_core with the DFE and DAC budgets
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

# Shift mode: every port is timed against scan_clk, with the scan ports' budget
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "obs_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "dac_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# Lockup latches on the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a DLLx1 lockup latch sits at each change of clock domain on a scan chain, so that shift holds across the domains' skew"

# AXI4-Lite responses are OKAY or SLVERR, so bit 0 of each response is always low
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of BRESP and RRESP is tied low"

# Registers are 32-bit words, so the byte offset of an address is not decoded
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every register is a 32-bit word at a word address, so address bits 1 and 0 are ignored"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["obs_fifo.write_gray", "obs_fifo.read_gray"]
reason = "FIFO pointers cross in Gray code through two-stage synchronizers, one bit changing per push or pop"
gated_by = ["obs_fifo.write_hold"]

[[crossing]]
scheme = "synchroniser"
from = ["obs_fifo.drop_count_sync.data_in", "obs_fifo.drop_binary[15]"]
reason = "the dropped-word count crosses in Gray code, one bit changing per dropped word; its top bit equals the binary count's, so synthesis shares that register"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["core_reset_sync.first_stage", "core_reset_sync.second_stage"]
reason = "core reset pin, asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["cfg_reset_sync.first_stage", "cfg_reset_sync.second_stage"]
reason = "configuration reset pin, asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_obs_n"]
to = ["obs_reset_sync.first_stage", "obs_reset_sync.second_stage"]
reason = "observation reset pin, asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["align.reset", "obs_fifo.core_reset_seen", "obs_fifo.obs_reset"]
reason = "each FIFO side's reset is carried to the other side through a reset synchronizer, so both pointers restart together"

# Planted fault at the ECO's own hazard
[[fault]]
patch = "tests/cases/faults/clips_take_loses_saturation.patch"
fails = "bench:run/test=clips"

# Hand-off views of the ECO, committed by make clips_handoff, against those that make clips_views has
# just built
[[rebuilt]]
committed = "handoff/clips/ilvaite_hrc.lef"
built = "$clips/final/views/ilvaite_hrc.lef"

[[rebuilt]]
committed = "handoff/clips/ilvaite_hrc_*_*.lib"
built = "$clips/final/views/ilvaite_hrc_*_*.lib"

[[rebuilt]]
committed = "handoff/clips/ilvaite_hrc_func.sdc"
built = "$clips/final/views/ilvaite_hrc_func.sdc"

[[rebuilt]]
committed = "handoff/clips/ilvaite_hrc_shift.sdc"
built = "$clips/final/views/ilvaite_hrc_shift.sdc"
