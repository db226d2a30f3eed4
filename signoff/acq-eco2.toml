include = ["signoff/acq.limits.toml", "signoff/acq.feed.toml"]
design = "$build/eco2/design.json"
# A flat block of 48,000 cells and eight SRAMs outlasts the default time-outs
# of gate simulation and the decks.
patience = 3

[vars]
build = "build"

[files]
synth = "$build/eco2/synth/acq.v"
odb = "$build/eco2/final/acq.odb"
gds = "$build/eco2/final/acq.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/acq.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/acq.sdc"]
vars = { MODE = "shift" }

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement; the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_acq_n"]
modes = ["func"]
reason = "the engine reset pin is asserted asynchronously and released through acq_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_acq_n"]
modes = ["shift"]
reason = "with test_mode at 1 the pin bypasses its synchronizer, so that shifting never resets the domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request_q", "u_seq.status_engine_ready", "u_seq.status_busy"]
reason = "configuration request and engine status, levels into hclk through acq_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.ack_q"]
reason = "configuration acknowledge, a level into clk_acq through acq_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.hold_half_bin_enable_q", "u_ahb.hold_doppler_centre_q"]
reason = "held configuration, stable while the acknowledge is high and taken only after the synchronized acknowledge rises"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["cm_res_data[60]", "cm_res_data[61]", "hreadyout", "hresp", "hrdata[2]", "hrdata[3]", "hrdata[5]", "hrdata[7]", "hrdata[12]", "hrdata[13]", "hrdata[15]", "hrdata[17]", "hrdata[18]", "hrdata[19]", "hrdata[20]", "hrdata[21]", "hrdata[23]", "hrdata[24]", "hrdata[27]", "hrdata[28]", "hrdata[29]", "hrdata[31]"]
reason = "reserved result bits read 0, the slave has no wait states and no errors, and these read-data bits are 0 in every register"

[[allow]]
what = "unread_input"
names = ["cm_req_data[6]", "cm_req_data[7]", "cm_req_data[14]", "cm_req_data[15]", "cm_req_data[19]", "cm_req_data[20]", "cm_req_data[21]", "cm_req_data[22]", "cm_req_data[23]", "cm_req_data[24]", "cm_req_data[25]", "cm_req_data[26]", "cm_req_data[27]", "cm_req_data[28]", "cm_req_data[29]", "cm_req_data[30]", "cm_req_data[31]", "htrans[0]", "hsize[2]", "hwdata[1]", "hwdata[2]", "hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "reserved request bits are ignored, NONSEQ and SEQ are served alike, no transfer is wider than a word, and these write-data bits fall on no register field"

# POWER
# The grid is fed only where the chip's TopMetal2 straps cross the block's
# TopMetal1 pins. Those crossings are power.sources in signoff/acq.feed.toml,
# which scripts/feed_points.py writes from a database with the grid.
[power]
workload = "test=workload"

# SCAN PORTS IN FUNCTIONAL MODE
# The specification budgets the scan ports in mode shift only. In mode func
# they are constant or unread, and the SDC gives them half a period so that
# every port stays constrained.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# DECKS
# The extra rules run on one core and take hours on this die. The main deck
# runs in full, as at a release of a block of over 10,000 cells.
[decks]
extra_rules = false

# RELEASE 1.1.1 ECO
# The ECO starts from release 1.1's database and changes only the reset pins
# of the two status synchronizers in the AHB slave, which move from the
# hresetn tree onto a new tie cell. Every other cell keeps its master and
# place.
[frozen]
start = "$build/eco1/final/acq.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the ECO only adds a tie cell; no released cell is removed, moved or resized"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# What the change needs: one tie cell for the four reset pins, which lie
# within 50 um of each other.
[[goal]]
figure = "cells_added"
max = 1

# The tie cell's net and the two reset nets that lose the four pins.
[[goal]]
figure = "nets_rerouted"
max = 3
