# ============================================================================
# olt_top.toml : sign-off of the tracker top level
# ============================================================================

include = "signoff/olt_top.limits.toml"
design  = "designs/olt_top.json"

# The whole run's DRC of the 4.1 x 2.1 mm top (flattened GDS near 400 MB)
# takes over two hours with the extra rules
patience = 4

# The top's ORFS work folder and the variant judged: base as routed, or eco
# after the timing ECO (flow/eco.mk). The ECO of run olt_top-c2 mended its
# hold and routing misses and took setup from -1.076 to -0.783 ns, so eco is
# judged.
[vars]
top     = "build/flow/olt_top"
variant = "eco"

[files]
synth = "$top/results/ihp-sg13g2/olt_top/base/1_2_yosys.v"
odb   = "$top/results/ihp-sg13g2/olt_top/$variant/6_final.odb"
gds   = "$top/results/ihp-sg13g2/olt_top/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/olt_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/olt_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "olt_corr"
lef  = "build/views/olt_corr/olt_corr.lef"
gds  = "build/flow/olt_corr/results/ihp-sg13g2/olt_corr/eco/6_final.gds"
lib  = { slow = "build/views/olt_corr/olt_corr_slow.lib", typical = "build/views/olt_corr/olt_corr_typ.lib", fast = "build/views/olt_corr/olt_corr_fast.lib" }

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# Scan ports keep a quarter of their clock's period in functional mode, chain
# 3 on reg_clk and the others on clk
[[timing.port]]
name      = ["scan_in[3]"]
modes     = ["func"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = ["scan_out[3]"]
modes     = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 1.88]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 1.88]

# Functional ports keep their functional budgets in shift mode
[[timing.port]]
name      = ["smp_*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]

[[timing.port]]
name      = ["rec_*"]
modes     = ["shift"]
output_ns = [0.0, 3.4]

[[timing.port]]
name      = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]

[[timing.port]]
name      = ["reg_rdata*", "reg_ack"]
modes     = ["shift"]
output_ns = [0.0, 10.0]

# ----------------------------------------------------------------------------
# SRAM pins
# ----------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_slice*/u_*_sram/u_macro/A_DOUT*"]
reason = "the kit's Liberty limits A_DOUT to 6.4e-14 pF, a unit slip for the 0.064 pF that its tables reach; the SDC holds the pins to 0.064 pF"

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "each reset port reaches only the catch flop of its own domain's olt_reset_sync, which asserts and releases the domain's reset through an olt_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port*port_req*", "u_reg_core*core_ack*", "u_reg_core*core_busy*"]
reason = "the request level enters clk, and the acknowledge and busy levels return to reg_clk, each through olt_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port*port_write*", "u_reg_port*port_addr*", "u_reg_port*port_wdata*", "u_reg_core*core_rdata*"]
reason = "the payload is loaded a cycle before the request rises and held until the next transfer, and the read data is held while the acknowledge is high"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's chains 0 to 3 and each partition's four chains are stitched after placement; the RTL ties their outputs low"
