include = "signoff/pset.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/pset/synth/1_synth.v"
odb = "build/pset/final/6_final.odb"
gds = "build/pset/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/pset_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/pset_shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["model/sram/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["model/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# Port budgets that the locked limits leave open
[[timing.port]]
name = "rst_fabric_n"
modes = ["func", "shift"]
input_ns = [0.0, 9.0]

# The scan flops' D and SCD checks do not depend on the scan enable in the
# kit's Liberty, so every functional port stays live in shift and the scan
# ports stay live in func. Each keeps its budget in the other mode.
[[timing.port]]
name = "strip_*"
modes = ["shift"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = "bx_*"
modes = ["shift"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = "calo*"
modes = ["shift"]
input_ns = [0.0, 6.2]

[[timing.port]]
name = "cand*"
modes = ["shift"]
output_ns = [0.0, 5.6]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 6.2]
output_ns = [0.0, 6.2]

[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "the kit's SRAM views limit these pins to 0.04 ns of input slew, which no standard cell meets; they are held to the SDC's 0.9 ns"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave ignores the burst and protection attributes, and takes SEQ and NONSEQ transfers alike"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func"]
reason = "the core reset pin is asynchronous and is released through the two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request_q", "u_cdc.acknowledge_q", "u_cdc.core_down_flag"]
reason = "request, acknowledge and core-down flag of the four-phase handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["u_reset_sync.stage2"]
to = ["u_cdc.core_down_flag"]
modes = ["func"]
reason = "the core reset sets the fabric-side flag asynchronously so that no reset pulse is missed; the flag is read only through the fabric's two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.core_address", "u_cdc.core_write_data", "u_cdc.held_write"]
reason = "the held address and write data stay stable from before the request rises until the acknowledge falls; the core reads them only under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.fabric_read_data"]
reason = "the held read data stays stable while the acknowledge is high; the fabric takes it only under the synchronized acknowledge"

# Views handed to the chip, committed and compared with those of the rebuilt block (make handoff)
[[rebuilt]]
committed = "views/pset.lef"
built = "build/pset/handoff/pset.lef"

[[rebuilt]]
committed = "views/pset_ss_100C_1v60.lib"
built = "build/pset/handoff/pset_ss_100C_1v60.lib"
