# ============================================================================
# hdlc_mapper.toml : sign-off configuration of the base revision
# ============================================================================
include = "signoff/hdlc_mapper.limits.toml"
design  = "design.json"

# The routed database is the default; a stage's database can be judged with
# -D database=3_place
[vars]
database = "6_final"

[files]
synth = "build/base/1_synth.v"
odb   = "build/base/$database.odb"
gds   = "build/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Scan ports in functional mode
# ============================================================================
# The chains are idle in func, and the specification budgets the scan ports
# only in shift. They keep a budget of the whole cycle in func so that they
# stay timed and their inputs get hold repair.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# ============================================================================
# Macros: kit abstracts and Liberty, the team's models
# ============================================================================
[[macro]]
name  = "fakeram_256x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

# ============================================================================
# Scan, added after synthesis
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan twins before placement and the chains are stitched after it"

# ============================================================================
# Netlist structure
# ============================================================================
[[allow]]
what   = "constant_output"
names  = ["odu_jc[8]", "odu_jc[9]"]
reason = "the II and DI bits of JC2 are always sent as zero"

# ============================================================================
# Clock-domain crossings and resets
# ============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["u_config_port.access_request"]
reason = "register port request level, two-flop synchronizer in clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.access_acknowledge", "u_registers.core_running"]
reason = "acknowledge and core status levels, two-flop synchronizers in clk_cfg"

[[crossing]]
scheme = "qualified"
from   = ["u_config_port.access_write", "u_config_port.access_address", "u_config_port.access_write_data"]
reason = "command and write data held while the request is up, read after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.access_read_data"]
reason = "read data held while the acknowledge is up, captured after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["func"]
reason = "asynchronous assertion, release through a reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["shift"]
reason = "the reset synchronizers stay out of the chains, so shift keeps the functional reset path"

# ============================================================================
# Power
# ============================================================================
# The grid is fed over the block's M9 supply pins, where the chip's grid lands
[power]
mode = "func"
