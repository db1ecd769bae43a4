# =====================================================================
# natural_prd_common.toml   Sign-off settings shared by every release
# =====================================================================

# ---------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ---------------------------------------------------------------------
# Netlist structure
# ---------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]",
          "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]",
          "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "AHB-Lite inputs that the slave does not use (burst, protection and lock), the NONSEQ/SEQ bit that only tells apart transfers the slave treats alike, and write-data bits that fall in no register field"

# ---------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# ---------------------------------------------------------------------
# Clock crossings and asynchronous inputs
# ---------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "rst_n clears both stages of its synchronizer asynchronously and is released on clk"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["core_reset_early"]
reason = "the test bypass of the core reset synchronizer, held off by test_mode in functional mode, leads rst_n to the first retiming flip-flop"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["hresetn"]
to     = ["u_bus_reset_sync.stage1", "u_bus_reset_sync.stage2"]
reason = "hresetn clears both stages of its synchronizer asynchronously and is released on hclk"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["hresetn"]
to     = ["hrst_early"]
reason = "the test bypass of the bus reset synchronizer, held off by test_mode in functional mode, leads hresetn to the first retiming flip-flop"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.commit_request", "u_ahb_regs.status_request"]
reason = "commit and status requests from hclk, each a level held until acknowledged, into prd_sync on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_cdc.commit_acknowledge", "u_config_cdc.status_acknowledge", "u_config_cdc.configured", "u_sequencer.busy"]
reason = "acknowledges and the configured and busy levels from clk into prd_sync on hclk"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.held_config"]
to     = ["u_config_cdc.core_config"]
reason = "the held copy is loaded only while request and synchronized acknowledge are low, and core_config takes it only on the synchronized commit request"

[[crossing]]
scheme = "qualified"
from   = ["u_config_cdc.status_occasions", "u_config_cdc.status_frame_errors"]
to     = ["u_ahb_regs.occasions", "u_ahb_regs.frame_errors"]
reason = "the status copies on clk change only on a synchronized status request and are taken on hclk only once the synchronized acknowledge is seen"

# ---------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------

[power]
workload = "test=workload"
