# Rampion-CTX sign-off configuration
include = ["signoff/rampion_ctx.limits.toml", "signoff/bump_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/rampion_ctx/base/1_2_yosys.v"
odb = "build/flow/results/asap7/rampion_ctx/base/6_final.odb"
gds = "build/flow/results/asap7/rampion_ctx/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macro/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macro/fakeram7_256x32.v"]

# Faults that the bench at LOG_ENTRIES = 48 must catch
# The main bench builds the block at its default log of 16 entries, and the mutant check elaborates the RTL at
# its default parameters, so this bench cannot be an extra bench there. It runs as the project's own test.
[[fault]]
name = "turn_record"
patch = "tests/faults/turn_record.patch"
command = "make deep-bench"
says = "deep bench: FAIL"

[[fault]]
name = "claim_record"
patch = "tests/faults/claim_record.patch"
command = "make deep-bench"
says = "deep bench: FAIL"

[[fault]]
name = "shared_count"
patch = "tests/faults/shared_count.patch"
command = "make deep-bench"
says = "deep bench: FAIL"

[[fault]]
name = "early_release"
patch = "tests/faults/early_release.patch"
command = "make deep-bench"
says = "deep bench: FAIL"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after global placement"

# Scan ports in functional mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

[[allow]]
what = "constant_output"
names = ["host_rq_desc", "host_wr_desc"]
reason = "reserved descriptor fields (and the fill number and sizes of a fill request) are zero by definition"

# Input fields that the block ignores
[[allow]]
what = "unread_input"
names = ["dbl_data[24]", "dbl_data[25]", "dbl_data[26]", "dbl_data[27]", "dbl_data[28]", "dbl_data[29]", "dbl_data[30]", "dbl_data[31]"]
reason = "the doorbell kind is not used, since every doorbell prefetches (Rampion-CTX interface, section Ports)"

[[allow]]
what = "unread_input"
names = ["upd_data[25]", "upd_data[26]", "upd_data[27]"]
reason = "update op bits 27 to 25 are ignored (Rampion-CTX interface, section Update word)"

[[allow]]
what = "unread_input"
names = ["host_rd_desc[28]", "host_rd_desc[29]", "host_rd_desc[30]", "host_rd_desc[31]",
         "host_rd_desc[48]", "host_rd_desc[49]", "host_rd_desc[50]", "host_rd_desc[51]", "host_rd_desc[52]", "host_rd_desc[53]", "host_rd_desc[54]", "host_rd_desc[55]", "host_rd_desc[56]", "host_rd_desc[57]", "host_rd_desc[58]", "host_rd_desc[59]", "host_rd_desc[60]", "host_rd_desc[61]", "host_rd_desc[62]", "host_rd_desc[63]"]
reason = "descriptor bits 31 to 30 and 63 to 48 are zero; halves (bits 29 to 28) follows from the presence mask, which the unpacker reads (Rampion-CTX interface, section Descriptor)"

# Clock-domain crossings of the register ring
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.reg_req", "u_regfile.reg_ack", "u_core_reset.sync_stage1"]
reason = "request and acknowledge of the four-phase ring handshake, and the core reset state into the ring node, each through two flops (specification, section Clocks, resets and modes)"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.in_frame", "u_regfile.reg_rdata", "u_regfile.reg_error"]
reason = "address and write data are held stable while the request is high, and the response while the acknowledge is high, which falls only after the request and not at a core reset (specification, section Clocks, resets and modes)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets at the pins, each synchronized by two flops into its own domain (specification, section Clocks, resets and modes)"
