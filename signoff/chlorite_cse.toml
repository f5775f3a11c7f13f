include = "signoff/chlorite_cse.limits.toml"
design = "design.json"

# the flow's work folder; a run on another build gives -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/ihp-sg13g2/chlorite_cse/base/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/chlorite_cse/base/6_final.odb"
gds = "$flow/results/ihp-sg13g2/chlorite_cse/base/6_final.gds"

# a second bench of the same top (tb/chlorite_cse_resolve_tb.sv): case candidates_strong, whose im_sums need the
# scheduler's scaling before the CORDIC, and core resets while the soft values flow to the decoder
[[extra_bench]]
top = "chlorite_cse_resolve_tb"
files = ["tb/chlorite_cse_resolve_tb.sv", "tb/vci_protocol_checker.sv"]
plusargs = ["+test=strong", "+test=soft_reset"]

# two one-line faults of the RTL that the first bench does not see, each caught by a run of the second bench
[[fault]]
patch = "tests/faults/soft_valid_reset.patch"
command = "make sim-resolve RESOLVE_TESTS=soft_reset"
says = "soft_reset       BENCH FAIL"

[[fault]]
patch = "tests/faults/scaled_either_sum.patch"
command = "make sim-resolve RESOLVE_TESTS=strong"
says = "strong           BENCH FAIL"

# one SDC serves both modes; it reads the mode's name and sets the periods and case analysis
[[mode]]
name = "func"
sdc = ["flow/chlorite_cse.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/chlorite_cse.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flop with its scan twin and stitches the chains after placement"

# mailbox handshakes: each toggle crosses through a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.f_req_toggle", "u_cdc.c_rsp_toggle", "u_cdc.f_pop_request", "u_cdc.c_pop_ack"]
reason = "request, response, pop and pop acknowledge toggles of the packet mailbox, each into a sync_2ff"

# request and response words are held while their toggle crosses
[[crossing]]
scheme = "qualified"
from = ["u_pkt.f_req_words"]
reason = "the fabric holds a collected request until the core takes it; the core reads it once the synchronized request toggle has changed"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rsp_words"]
reason = "the core holds a response until the fabric has taken it; the fabric loads it once the synchronized response toggle has changed"

# Each reset pin asserts its own domain's reset synchronizer asynchronously and reaches the other domain only as the
# data of a two-flop synchronizer. Scan mode bypasses the synchronizers, so the entry holds in functional mode.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "reset_sync in the own domain, sync_2ff views u_core_rst_to_fabric and u_fabric_rst_to_core in the other"

# request header bits 23:16 are reserved, and no register has a writable bit above bit 15
[[allow]]
what = "unread_input"
names = ["pkt_cmddata[16]", "pkt_cmddata[17]", "pkt_cmddata[18]", "pkt_cmddata[19]", "pkt_cmddata[20]", "pkt_cmddata[21]", "pkt_cmddata[22]", "pkt_cmddata[23]"]
reason = "reserved header field, and data bits above every register's width"

# No register is retimed: synthesis keeps every register's name (the derotator's table registers included), and
# flow/synth_names.tcl keeps bit 0 of the decoder's t3, which synthesis would otherwise fold to a constant.

# hand-off views, committed under views/ and built again from the final database by make views
[[rebuilt]]
committed = "views/chlorite_cse.lef"
built = "$flow/views/chlorite_cse.lef"

[[rebuilt]]
committed = "views/chlorite_cse.pins"
built = "$flow/views/chlorite_cse.pins"

[[rebuilt]]
committed = "views/chlorite_cse_pins.rst"
built = "$flow/views/chlorite_cse_pins.rst"

[[rebuilt]]
committed = "views/*.lib"
built = "$flow/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "$flow/views/*.sdc"

# release 1.2's speed grade: core_clk at 150 MHz in func (releases 1.0 and 1.1: 7.52 ns)
[[goal]]
figure = "period_ns"
max = 6.667

# release 1.2's power target at the workload at 150 MHz (release 1.1: 79.5 mW at 133 MHz)
[[goal]]
figure = "power_mw"
max = 95

# release 1.2's clock power target (release 1.1: 21.9 mW)
[[goal]]
figure = "clock_power_mw"
max = 30

# release 1.2's cell area target, spare cells included (release 1.1: 1,262,848 um2)
[[goal]]
figure = "cell_area_um2"
max = 1350000
