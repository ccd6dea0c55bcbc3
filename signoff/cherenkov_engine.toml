# Grades
# The two-lane grade of release 1.0 is the default. -D grade=lanes4 judges the four-lane grade, whose file names its
# own design description, build folder, views and target. Each grade's file also includes the feed points of its own
# power grid.
include = ["signoff/cherenkov_engine.limits.toml", "signoff/grade_$grade.toml"]

[vars]
grade = "lanes2"
# The grade's core clock period in ns, which the constraints read as CORE_PERIOD; the build gives each grade's from its
# design description (-D core_period=...), and 8.3167 ns is that of every grade of releases 1.0 to 2.1
core_period = "8.3167"

[[mode]]
name = "func"
sdc = ["constraints/cherenkov_engine_func.sdc"]
vars = { CORE_PERIOD = "$core_period" }

[[mode]]
name = "shift"
sdc = ["constraints/cherenkov_engine_shift.sdc"]
vars = { CORE_PERIOD = "$core_period" }

# Clock, reset and test pins, driven like every other pin
[[timing.port]]
name = ["core_clk", "ahb_hclk", "core_rst_n", "test_mode", "scan_en"]
driver = "sg13g2_buf_4"

# The fabric reset rises synchronously to ahb_hclk within the AHB-Lite inputs' 8.0 ns in operation (integration
# notes, Resets), and its release is timed with recovery and removal; in shift it is bounded like the core reset.
[[timing.port]]
name = "ahb_hresetn"
modes = ["func"]
input_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ahb_hresetn"
modes = ["shift"]
driver = "sg13g2_buf_4"

# Scan ports in functional operation, at the layout flow's budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 50

# Functional ports in shift mode, at the tester's cycle: forced 20 ns after the edge, strobed 35 ns after it
[[timing.port]]
name = ["track_*", "pass_in*", "pass_out*", "result_*", "hit_*", "ahb_hsel", "ahb_haddr*", "ahb_htrans*", "ahb_hwrite", "ahb_hsize*", "ahb_hwdata*", "ahb_hready", "ahb_hreadyout", "ahb_hrdata*", "ahb_hresp"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 50

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flops become scan flops after the floorplan and are stitched into nine chains after global placement; the RTL ties the scan outputs low"

# Inputs that the interface ignores
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "The slave decodes ahb_haddr[11:2] alone, and tells transfers apart by ahb_htrans[1] alone"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "Every writable register field lies in bits 15:0, and the upper bits of a write are ignored"

[[allow]]
what = "unread_input"
names = ["track_data[94]", "track_data[95]", "track_data[96]", "track_data[97]", "track_data[98]", "track_data[99]", "track_data[100]", "track_data[101]", "track_data[102]", "track_data[103]", "track_data[104]", "track_data[105]", "track_data[106]", "track_data[107]", "track_data[108]", "track_data[109]", "track_data[110]", "track_data[111]", "track_data[112]", "track_data[113]", "track_data[114]", "track_data[115]", "track_data[116]", "track_data[117]", "track_data[118]", "track_data[119]", "track_data[120]", "track_data[121]", "track_data[122]", "track_data[123]", "track_data[124]", "track_data[125]", "track_data[126]", "track_data[127]"]
reason = "Bits 127:94 of a track state are reserved and ignored"

# Resets in test mode
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ahb_hresetn"]
modes = ["shift"]
reason = "In test mode the reset synchronizers are bypassed and each reset pin clears its domain directly; the tester changes the resets only with both clocks stopped"

# Fabric reset straight into the bridge's catch flop
[[crossing]]
scheme = "other"
from = ["ahb_hresetn"]
to = ["u_ahb_bridge.caught"]
reason = "The flop that holds ahb_hreadyout low for a transfer accepted while the reset synchronizer releases the bridge is cleared by the pin itself. The pin rises synchronously to ahb_hclk, as the integration notes require and as AHB-Lite's HRESETn does, and the functional constraints time its release into this flop with recovery and removal, since the flop's input can be 1 then"

# Resets in functional operation
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ahb_hresetn"]
modes = ["func"]
reason = "Each reset pin reaches only its domain's reset synchronizer, which releases the domain two edges after the pin rises"

# Register bridge, levels
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.request"]
reason = "The request level crosses to the core through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_registers.bridge_acknowledge", "u_config_registers.bridge_ready"]
reason = "The acknowledge and ready levels cross to the fabric through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_registers.bridge_tick"]
reason = "The core's tick crosses to the fabric through a two-flop synchronizer, and the fabric only counts its changes, each of which stands for at least one core cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.echo_request"]
reason = "The fabric's request for a change of the echo crosses to the core through a two-flop synchronizer, and the core returns it as its echo"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_registers.bridge_echo"]
reason = "The core's echo crosses to the fabric through a two-flop synchronizer. It changes only after the fabric's request has reached the core, so the fabric sees every change and counts them, each at least three core edges after the last"

# Register bridge, held words
[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.address", "u_ahb_bridge.write", "u_ahb_bridge.write_data"]
reason = "Address, direction and write data load only in the fabric cycle that raises the request and are held until the next request rises, after the acknowledge has fallen, and the core reads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_registers.bridge_read_data"]
reason = "Read data is held from before the acknowledge rises until the next request, and the bridge takes it only on the synchronized acknowledge"
