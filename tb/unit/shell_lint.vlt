`verilator_config
// =====================================================================
// shell_lint.vlt   Lint waivers for the top level and its models
// =====================================================================

// AHB-Lite signals and write data bits that no register field uses
lint_off -rule UNUSEDSIGNAL -file "*rtl/natural_prd.sv" -match "*'ahb_hburst'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/natural_prd.sv" -match "*'ahb_hprot'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/natural_prd.sv" -match "*'ahb_hmastlock'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/prd_ahb_regs.sv" -match "*'ahb_htrans'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/prd_ahb_regs.sv" -match "*'ahb_hwdata'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/prd_ahb_regs.sv" -match "*'write_data'*"

// scan inputs stay open until the chains are stitched
lint_off -rule UNUSEDSIGNAL -file "*rtl/natural_prd.sv" -match "*'scan_in'*"

// kit cell models
lint_off -file "*/asap7sc7p5t_SEQ_RVT_TT_*.v"
