include = "signoff/tou.limits.toml"
design = "design.json"
patience = 4

[vars]
results = "build/flow/results"

[files]
synth = "$results/1_synth.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tou_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tou_shift.sdc"]

# behavioural views with the kit's pin names, since the kit's own print every access, and
# run-time copies of the LEFs with input antenna gate areas added
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["u_rob.g_lane*.u_rob.u_macro/addr0*", "u_rob.g_lane*.u_rob.u_macro/addr1*",
        "u_rob.g_lane*.u_rob.u_macro/wmask0*",
        "u_replay.g_half*.u_replay.u_macro/addr0*", "u_replay.g_half*.u_replay.u_macro/addr1*",
        "u_replay.g_half*.u_replay.u_macro/wmask0*"]
reason = "the Liberty asks a 0.04 ns transition at address and mask pins, which no cell drives; they are held to the SDC's 1.5 ns, and to 0.5 ns in the flow by the Liberty's default"

# scan ports in functional mode keep the shift budget's share of their chain clock's period
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0.0, 40.0]

# scan flops, chains and their ports come in after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop is swapped for its scan twin and stitched into eight chains after global placement"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.core_ack"]
reason = "request and acknowledge levels of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_write", "u_reg_port.hold_address", "u_reg_port.hold_wdata", "u_regs.access_rdata"]
reason = "held stable by the handshake while the other side samples them"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through a synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the shift clock alone controls every flop"

# code that no functional input reaches
[[coverage.exclude]]
module = "tou_reset_sync"
text = ["assign rst_out_n = scan_mode ? rst_in_n : stage2"]
reason = "scan_mode is 0 in functional mode; the bypass is exercised by the scan shift simulation of the placed netlist"

[[coverage.exclude]]
module = "tou_scrub"
text = ["default: begin"]
reason = "the 3-bit state is only ever given its seven named codes, so no input reaches the default item"
