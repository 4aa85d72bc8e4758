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

# Nothing of release 1.0 moves. The ECO removes the gates of the old cones, which are listed. The
# threshold twins that the ECO swaps in keep place, size and pins, and the frozen check counts no
# change there. The frozen check leaves fill out, so the fill that the ECO takes out and places again
# is not listed.
[frozen]
start = "$flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# The names are written by eco/frozen_except.py from build/clips/reports/clips_removed.txt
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
