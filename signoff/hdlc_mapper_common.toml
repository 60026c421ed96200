# ============================================================================
# hdlc_mapper_common.toml : ports, macros, crossings and power of every level
# ============================================================================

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
# The chip's grid above M9 lands on each M9 supply strap every 21.6 um, and
# those landings are the only sources (plan, section 7). The points below are
# written by scripts/feed_points.py from the floorplan database.
[power]
mode = "func"
sources.VDD = [
    ["M9", 7.360, 2.951], ["M9", 7.360, 24.551], ["M9", 7.360, 46.151], ["M9", 7.360, 67.751],
    ["M9", 7.360, 89.351], ["M9", 7.360, 110.951], ["M9", 18.160, 2.951], ["M9", 18.160, 24.551],
    ["M9", 18.160, 46.151], ["M9", 18.160, 67.751], ["M9", 18.160, 89.351], ["M9", 18.160, 110.951],
    ["M9", 28.960, 2.951], ["M9", 28.960, 24.551], ["M9", 28.960, 46.151], ["M9", 28.960, 67.751],
    ["M9", 28.960, 89.351], ["M9", 28.960, 110.951], ["M9", 39.760, 2.951], ["M9", 39.760, 24.551],
    ["M9", 39.760, 46.151], ["M9", 39.760, 67.751], ["M9", 39.760, 89.351], ["M9", 39.760, 110.951],
    ["M9", 50.560, 2.951], ["M9", 50.560, 24.551], ["M9", 50.560, 46.151], ["M9", 50.560, 67.751],
    ["M9", 50.560, 89.351], ["M9", 50.560, 110.951], ["M9", 61.360, 2.951], ["M9", 61.360, 24.551],
    ["M9", 61.360, 46.151], ["M9", 61.360, 67.751], ["M9", 61.360, 89.351], ["M9", 61.360, 110.951],
    ["M9", 72.160, 2.951], ["M9", 72.160, 24.551], ["M9", 72.160, 46.151], ["M9", 72.160, 67.751],
    ["M9", 72.160, 89.351], ["M9", 72.160, 110.951], ["M9", 82.960, 2.951], ["M9", 82.960, 24.551],
    ["M9", 82.960, 46.151], ["M9", 82.960, 67.751], ["M9", 82.960, 89.351], ["M9", 82.960, 110.951],
    ["M9", 93.760, 2.951], ["M9", 93.760, 24.551], ["M9", 93.760, 46.151], ["M9", 93.760, 67.751],
    ["M9", 93.760, 89.351], ["M9", 93.760, 110.951], ["M9", 104.560, 2.951], ["M9", 104.560, 24.551],
    ["M9", 104.560, 46.151], ["M9", 104.560, 67.751], ["M9", 104.560, 89.351], ["M9", 104.560, 110.951],
    ["M9", 115.360, 2.951], ["M9", 115.360, 24.551], ["M9", 115.360, 46.151], ["M9", 115.360, 67.751],
    ["M9", 115.360, 89.351], ["M9", 115.360, 110.951], ["M9", 126.160, 2.951], ["M9", 126.160, 24.551],
    ["M9", 126.160, 46.151], ["M9", 126.160, 67.751], ["M9", 126.160, 89.351], ["M9", 126.160, 110.951],
    ["M9", 136.960, 2.951], ["M9", 136.960, 24.551], ["M9", 136.960, 46.151], ["M9", 136.960, 67.751],
    ["M9", 136.960, 89.351], ["M9", 136.960, 110.951], ["M9", 147.760, 2.951], ["M9", 147.760, 24.551],
    ["M9", 147.760, 46.151], ["M9", 147.760, 67.751], ["M9", 147.760, 89.351], ["M9", 147.760, 110.951],
    ["M9", 158.560, 2.951], ["M9", 158.560, 24.551], ["M9", 158.560, 46.151], ["M9", 158.560, 67.751],
    ["M9", 158.560, 89.351], ["M9", 158.560, 110.951], ["M9", 169.360, 2.951], ["M9", 169.360, 24.551],
    ["M9", 169.360, 46.151], ["M9", 169.360, 67.751], ["M9", 169.360, 89.351], ["M9", 169.360, 110.951],
]
sources.VSS = [
    ["M9", 4.160, 2.951], ["M9", 4.160, 24.551], ["M9", 4.160, 46.151], ["M9", 4.160, 67.751],
    ["M9", 4.160, 89.351], ["M9", 4.160, 110.951], ["M9", 14.960, 2.951], ["M9", 14.960, 24.551],
    ["M9", 14.960, 46.151], ["M9", 14.960, 67.751], ["M9", 14.960, 89.351], ["M9", 14.960, 110.951],
    ["M9", 25.760, 2.951], ["M9", 25.760, 24.551], ["M9", 25.760, 46.151], ["M9", 25.760, 67.751],
    ["M9", 25.760, 89.351], ["M9", 25.760, 110.951], ["M9", 36.560, 2.951], ["M9", 36.560, 24.551],
    ["M9", 36.560, 46.151], ["M9", 36.560, 67.751], ["M9", 36.560, 89.351], ["M9", 36.560, 110.951],
    ["M9", 47.360, 2.951], ["M9", 47.360, 24.551], ["M9", 47.360, 46.151], ["M9", 47.360, 67.751],
    ["M9", 47.360, 89.351], ["M9", 47.360, 110.951], ["M9", 58.160, 2.951], ["M9", 58.160, 24.551],
    ["M9", 58.160, 46.151], ["M9", 58.160, 67.751], ["M9", 58.160, 89.351], ["M9", 58.160, 110.951],
    ["M9", 68.960, 2.951], ["M9", 68.960, 24.551], ["M9", 68.960, 46.151], ["M9", 68.960, 67.751],
    ["M9", 68.960, 89.351], ["M9", 68.960, 110.951], ["M9", 79.760, 2.951], ["M9", 79.760, 24.551],
    ["M9", 79.760, 46.151], ["M9", 79.760, 67.751], ["M9", 79.760, 89.351], ["M9", 79.760, 110.951],
    ["M9", 90.560, 2.951], ["M9", 90.560, 24.551], ["M9", 90.560, 46.151], ["M9", 90.560, 67.751],
    ["M9", 90.560, 89.351], ["M9", 90.560, 110.951], ["M9", 101.360, 2.951], ["M9", 101.360, 24.551],
    ["M9", 101.360, 46.151], ["M9", 101.360, 67.751], ["M9", 101.360, 89.351], ["M9", 101.360, 110.951],
    ["M9", 112.160, 2.951], ["M9", 112.160, 24.551], ["M9", 112.160, 46.151], ["M9", 112.160, 67.751],
    ["M9", 112.160, 89.351], ["M9", 112.160, 110.951], ["M9", 122.960, 2.951], ["M9", 122.960, 24.551],
    ["M9", 122.960, 46.151], ["M9", 122.960, 67.751], ["M9", 122.960, 89.351], ["M9", 122.960, 110.951],
    ["M9", 133.760, 2.951], ["M9", 133.760, 24.551], ["M9", 133.760, 46.151], ["M9", 133.760, 67.751],
    ["M9", 133.760, 89.351], ["M9", 133.760, 110.951], ["M9", 144.560, 2.951], ["M9", 144.560, 24.551],
    ["M9", 144.560, 46.151], ["M9", 144.560, 67.751], ["M9", 144.560, 89.351], ["M9", 144.560, 110.951],
    ["M9", 155.360, 2.951], ["M9", 155.360, 24.551], ["M9", 155.360, 46.151], ["M9", 155.360, 67.751],
    ["M9", 155.360, 89.351], ["M9", 155.360, 110.951], ["M9", 166.160, 2.951], ["M9", 166.160, 24.551],
    ["M9", 166.160, 46.151], ["M9", 166.160, 67.751], ["M9", 166.160, 89.351], ["M9", 166.160, 110.951],
]
