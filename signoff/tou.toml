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
from = ["u_reg_port.hold_write", "u_reg_port.hold_address", "u_reg_port.hold_wdata", "u_reg_port.read_data"]
reason = "held stable by the handshake while the other side samples them; the read data copy has no reset, so a core reset cannot change it under the acknowledge"

# the core reset enters reg_clk only as the core-live level, whose reg_clk flops the port reset alone clears
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.core_live", "u_reg_port.u_core_active.q"]
reason = "the core clears core_live on reset and sets it again once the port has seen it low; an acknowledge already in the reg_clk synchronizer can still raise reg_ack at the first two reg_clk edges after rst_n falls, with the data read before the reset and no second access, and from the third edge reg_ack stays low until the transfer has been performed once after the reset"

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

# ports that the interface defines but the design leaves constant or unread
[[allow]]
what = "constant_output"
names = ["mem_arlock", "mem_awlock", "mem_awid[5]"]
reason = "no downstream request is exclusive, so mem_axlock is 0, and a downstream write ID is the stream number {0, master, AWID}, whose top bit is 0"

[[allow]]
what = "unread_input"
names = ["mem_bid[5]"]
reason = "a B response carries a write ID that the block issued, whose top bit is 0"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "register addresses are byte addresses of 32-bit registers, and bits 1 and 0 are ignored"

[[allow]]
what = "unread_input"
names = ["reg_wdata[15]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
         "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]"]
reason = "no writable register has a field in bit 15 or in bits 30 to 24, and writes ignore them"
