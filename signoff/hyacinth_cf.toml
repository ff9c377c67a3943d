include = ["signoff/hyacinth_cf.limits.toml", "signoff/hyacinth_cf.power.toml"]
design = "design.json"

# About 100,000 cells flat: the gate-level runs and the decks need longer than
# the default time-outs.
patience = 4

# axi_clk is divided from clk on the chip, and every one of its rising edges
# coincides with one of clk's.
related_clocks = [["core_clk", "axi_clk"]]

# The routed design after the second round of its timing and electrical ECO.
# The flow's own routed design is the variant base (-D variant=base).
[vars]
variant = "eco2"

[files]
synth = "build/flow/results/ihp-sg13g2/hyacinth_cf/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/hyacinth_cf/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/hyacinth_cf/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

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
