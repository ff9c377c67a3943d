include = ["signoff/hyacinth_cf.limits.toml", "signoff/hyacinth_cf.power.toml"]
design = "design.json"

# About 100,000 cells flat: the gate-level runs and the decks need longer than
# the default time-outs.
patience = 4

# axi_clk is divided from clk on the chip, and every one of its rising edges
# coincides with one of clk's.
related_clocks = [["core_clk", "axi_clk"]]

# The routed design after its timing and electrical ECO (make flow-eco).
# The flow's own routed design is the variant base (-D variant=base).
[vars]
variant = "eco"
power_corner = "typ_1p20V_25C"

[files]
synth = "build/flow/results/ihp-sg13g2/hyacinth_cf/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/hyacinth_cf/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/hyacinth_cf/$variant/6_final.gds"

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

# Power over the workload's traffic, from its first hit word to its last
# result. The workload spends two thirds of its run loading tables and
# settings before that, with the datapath idle. The slow and fast figures come
# from -D power_corner=slow_1p08V_125C or fast_1p32V_m40C.
[power]
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
corner = "$power_corner"
