include = ["signoff/hyacinth_cf.limits.toml", "signoff/hyacinth_cf.power.toml"]

# Metal revision 1: the REVISION register's bit 0 moved from its tie-low cell
# to a spare tie-high behind a spare buffer, by make metal-eco. The settings
# below follow signoff/hyacinth_cf.toml; keep them in step with it.

# The patched copy of the RTL and its design.json (make metal-eco-rtl)
design = "build/metal_eco/$variant/design.json"

# About 100,000 cells flat: the gate-level runs and the decks need longer than
# the default time-outs.
patience = 4

# axi_clk is divided from clk on the chip, and every one of its rising edges
# coincides with one of clk's.
related_clocks = [["core_clk", "axi_clk"]]

# The ECO's variant, and the released design that it starts from.
# A rehearsal on another flow run points results at that run's copy
# (-D results=... -D start=...).
[vars]
variant = "metal1"
start = "eco"
results = "build/flow/results/ihp-sg13g2/hyacinth_cf"

# The patched RTL synthesised on its own (make metal-eco-synth), since the
# layout's logic now differs from the frozen RTL's in the REVISION bit.
[files]
synth = "build/metal_eco/$variant/flow/results/ihp-sg13g2/hyacinth_cf/base/1_2_yosys.v"
odb = "$results/$variant/6_final.odb"
gds = "$results/$variant/6_final.gds"

# Cell Liberty from the PDK, as in every flow stage
# The platform's older copy (revision 0.1.3) gives each input pin a single
# capacitance, where the PDK's gives a range, and times setup up to 0.16 ns
# more optimistically on run 013's register-file write paths.
[[corner]]
name = "slow_1p08V_125C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The kit's extra DRC rules run flat on one thread. On run 013's final GDS two
# of their parts (front-end and latch-up) had not ended after two and a half
# hours, so a whole run leaves them out, as a release over 10,000 cells does.
# They are run on their own, and the README gives their state.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/hyacinth_cf.sdc"]
vars = { HYACINTH_CF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/hyacinth_cf.sdc"]
vars = { HYACINTH_CF_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every register for its scan twin and stitches the eight chains after the first placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "outside pins, asynchronous to both clocks, each sampled by the first stage of its reset shift register"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode routes the reset pins straight to the registers, and the tester holds them steady while it shifts"

# Metal-only change
# Every cell, fill included, stays where it was (placement, base_layers), so
# the base masks are reused. The block's pins, their order along the edges,
# the outline and the ports stay, so the chip's top needs no change, and the
# clock tree's cells and sinks stay. The logic differs by design and is judged
# by equiv against the patched RTL.
# The rerouted nets use Metal2 to Metal4 and Via1 to Via3, and Via1's lower
# enclosures land on Metal1, so those layers change. The stage leaves every
# other net's wires as released. The layers listed here are held: Metal5 and
# Via4 carry the grid's horizontal straps and their vias down to the SRAM
# pins, and the supply straps on TopMetal1 and the vias up to them must be the
# released ones.
[frozen]
start = "$results/$start/6_final.odb"
keep = ["placement", "base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal revision 1 is a metal-only change on Metal1 to Metal4: every cell, pin and the supply grid stay as released"
