// =====================================================================
// natural_prd.sv   PRACH detector top level
// =====================================================================

module natural_prd #(
  parameter int CANCEL_LANES = 2
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          hclk,
  input  logic          hresetn,

  // Sample stream
  input  logic [127:0]  s_axis_tdata,
  input  logic          s_axis_tvalid,
  output logic          s_axis_tready,
  input  logic          s_axis_tlast,

  // Detection stream
  output logic [63:0]   m_axis_tdata,
  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,
  output logic          m_axis_tlast,

  // AHB-Lite slave
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [2:0]    ahb_hburst,
  input  logic [3:0]    ahb_hprot,
  input  logic          ahb_hmastlock,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hresp,

  // Test
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [8:0]    scan_in,
  output logic [8:0]    scan_out
);

  // The chains are stitched after synthesis.
  assign scan_out = '0;

  // -------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------

  // Two plain flops follow each synchronizer, so that assertion and
  // release of the internal resets are both timed paths.
  logic core_reset_synced_n;
  logic core_reset_early;
  logic rst;
  logic bus_reset_synced_n;
  logic hrst_early;
  logic hrst;
  logic hrst_late;
  logic hrst_entry;

  prd_reset_sync u_core_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .synced_n  (core_reset_synced_n)
  );

  always_ff @(posedge clk) begin
    core_reset_early <= !core_reset_synced_n;
    rst              <= core_reset_early;
  end

  prd_reset_sync u_bus_reset_sync (
    .clk       (hclk),
    .reset_n   (hresetn),
    .test_mode (test_mode),
    .synced_n  (bus_reset_synced_n)
  );

  // The entry pulse is taken after hrst, so that hrst_early feeds
  // nothing but hrst, as the first stage of the test bypass must.
  always_ff @(posedge hclk) begin
    hrst_early <= !bus_reset_synced_n;
    hrst       <= hrst_early;
    hrst_late  <= hrst;
  end

  assign hrst_entry = hrst && !hrst_late;

  // -------------------------------------------------------------------
  // Bus side
  // -------------------------------------------------------------------

  logic [287:0] held_config;
  logic         commit_request;
  logic         commit_acknowledge;
  logic         configured;
  logic         busy;
  logic         status_request;
  logic         status_acknowledge;
  logic [15:0]  status_occasions;
  logic [15:0]  status_frame_errors;

  prd_ahb_regs u_ahb_regs (
    .hclk                (hclk),
    .hrst                (hrst),
    .hrst_entry          (hrst_entry),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hresp           (ahb_hresp),
    .held_config         (held_config),
    .commit_request      (commit_request),
    .commit_acknowledge  (commit_acknowledge),
    .core_configured     (configured),
    .core_busy           (busy),
    .status_request      (status_request),
    .status_acknowledge  (status_acknowledge),
    .status_occasions    (status_occasions),
    .status_frame_errors (status_frame_errors)
  );

  // -------------------------------------------------------------------
  // Core configuration
  // -------------------------------------------------------------------

  logic             take_allowed;
  logic             commit_waiting;
  logic             occasion_done;
  logic             frame_error;
  logic [3:0]       num_roots;
  logic [3:0]       slide_len;
  logic [7:0]       config_tag;
  logic [11:0]      k_a;
  logic [11:0]      k_b;
  logic [11:0]      k_c;
  logic [11:0]      k_d;
  logic [7:0]       k_e;
  logic [7:0][9:0]  root_u;
  logic [7:0]       root_restricted;
  logic [7:0][9:0]  root_n_cs;
  logic [7:0][5:0]  root_preamble_base;

  prd_config_cdc u_config_cdc (
    .clk                 (clk),
    .rst                 (rst),
    .commit_request      (commit_request),
    .held_config         (held_config),
    .commit_acknowledge  (commit_acknowledge),
    .take_allowed        (take_allowed),
    .commit_waiting      (commit_waiting),
    .configured          (configured),
    .num_roots           (num_roots),
    .slide_len           (slide_len),
    .config_tag          (config_tag),
    .k_a                 (k_a),
    .k_b                 (k_b),
    .k_c                 (k_c),
    .k_d                 (k_d),
    .k_e                 (k_e),
    .root_u              (root_u),
    .root_restricted     (root_restricted),
    .root_n_cs           (root_n_cs),
    .root_preamble_base  (root_preamble_base),
    .occasion_done       (occasion_done),
    .frame_error         (frame_error),
    .status_request      (status_request),
    .status_acknowledge  (status_acknowledge),
    .status_occasions    (status_occasions),
    .status_frame_errors (status_frame_errors)
  );

  // -------------------------------------------------------------------
  // Sequencer
  // -------------------------------------------------------------------

  logic       accept;
  logic       frame_done;
  logic       frame_active;
  logic       setup_start;
  logic       setup_done;
  logic       correlate_start;
  logic       correlate_done;
  logic       transform_start;
  logic       transform_done;
  logic       sweep_start;
  logic       sweep_first;
  logic       sweep_done;
  logic       fit_start;
  logic       fit_done;
  logic       space;
  logic [1:0] antenna;
  logic [2:0] iteration;
  logic [2:0] root_slot;
  logic [9:0] u;
  logic [9:0] n_cs;
  logic       restricted;
  logic [5:0] preamble_base;
  logic [3:0] ib_select_correlator;
  logic       wb0_select_transform;
  logic [3:0] pb_select_transform;
  logic       correlator_enable;
  logic       transform_enable;
  logic       cancel_enable;

  prd_sequencer u_sequencer (
    .clk                  (clk),
    .rst                  (rst),
    .frame_done           (frame_done),
    .frame_active         (frame_active),
    .port_open            (s_axis_tready),
    .configured           (configured),
    .commit_waiting       (commit_waiting),
    .num_roots            (num_roots),
    .root_u               (root_u),
    .root_n_cs            (root_n_cs),
    .root_restricted      (root_restricted),
    .root_preamble_base   (root_preamble_base),
    .accept               (accept),
    .take_allowed         (take_allowed),
    .busy                 (busy),
    .occasion_done        (occasion_done),
    .setup_start          (setup_start),
    .setup_done           (setup_done),
    .correlate_start      (correlate_start),
    .correlate_done       (correlate_done),
    .transform_start      (transform_start),
    .transform_done       (transform_done),
    .sweep_start          (sweep_start),
    .sweep_first          (sweep_first),
    .sweep_done           (sweep_done),
    .fit_start            (fit_start),
    .fit_done             (fit_done),
    .space                (space),
    .antenna              (antenna),
    .iteration            (iteration),
    .root_slot            (root_slot),
    .u                    (u),
    .n_cs                 (n_cs),
    .restricted           (restricted),
    .preamble_base        (preamble_base),
    .ib_select_correlator (ib_select_correlator),
    .wb0_select_transform (wb0_select_transform),
    .pb_select_transform  (pb_select_transform),
    .correlator_enable    (correlator_enable),
    .transform_enable     (transform_enable),
    .cancel_enable        (cancel_enable)
  );

  // -------------------------------------------------------------------
  // Clock gates
  // -------------------------------------------------------------------

  // Every gate is open while the core is in reset, so that the units
  // behind it see their synchronous reset.
  logic correlator_clk;
  logic transform_clk;
  logic cancel_clk;
  logic output_clk;
  logic output_busy;

  prd_clock_gate u_correlator_gate (
    .clk       (clk),
    .enable    (correlator_enable || rst),
    .scan_en   (scan_en),
    .gated_clk (correlator_clk)
  );

  prd_clock_gate u_transform_gate (
    .clk       (clk),
    .enable    (transform_enable || rst),
    .scan_en   (scan_en),
    .gated_clk (transform_clk)
  );

  prd_clock_gate u_cancel_gate (
    .clk       (clk),
    .enable    (cancel_enable || rst),
    .scan_en   (scan_en),
    .gated_clk (cancel_clk)
  );

  prd_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (cancel_enable || output_busy || rst),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  // -------------------------------------------------------------------
  // Sample input
  // -------------------------------------------------------------------

  logic                packer_req;
  logic [7:0]          packer_addr;
  logic [3:0][127:0]   packer_wdata;

  prd_axis_in u_axis_in (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .accept        (accept),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .ib_req        (packer_req),
    .ib_addr       (packer_addr),
    .ib_wdata      (packer_wdata),
    .frame_done    (frame_done),
    .frame_error   (frame_error),
    .frame_active  (frame_active)
  );

  // -------------------------------------------------------------------
  // Root set-up
  // -------------------------------------------------------------------

  logic [9:0]       inv;
  logic [12:0]      alias_q16;
  logic [8:0]       alias_bins;
  logic [16:0]      window_q;
  logic [10:0]      window_bins;
  logic [6:0]       num_windows;
  logic [16:0]      group_step;
  logic [16:0]      wrap_step;
  logic [5:0]       group_last;
  logic [5:0]       last_index;
  logic [1:0][5:0]  first_preamble;
  logic [1:0][5:0]  first_index;
  logic [1:0][15:0] first_start;
  logic [39:0]      phase_init;
  logic [39:0]      delta_init;

  prd_root_setup u_root_setup (
    .clk            (clk),
    .rst            (rst),
    .start          (setup_start),
    .u              (u),
    .n_cs           (n_cs),
    .restricted     (restricted),
    .done           (setup_done),
    .inv            (inv),
    .alias_q16      (alias_q16),
    .alias_bins     (alias_bins),
    .window_q       (window_q),
    .window_bins    (window_bins),
    .num_windows    (num_windows),
    .group_step     (group_step),
    .wrap_step      (wrap_step),
    .group_last     (group_last),
    .last_index     (last_index),
    .first_preamble (first_preamble),
    .first_index    (first_index),
    .first_start    (first_start),
    .phase_init     (phase_init),
    .delta_init     (delta_init)
  );

  // -------------------------------------------------------------------
  // Correlator
  // -------------------------------------------------------------------

  logic         correlator_ib_req;
  logic [7:0]   correlator_ib_addr;
  logic [127:0] correlator_ib_rdata;
  logic         correlator_wb_req;
  logic         correlator_wb_we;
  logic [7:0]   correlator_wb_addr;
  logic [127:0] correlator_wb_wdata;

  prd_correlator u_correlator (
    .clk        (correlator_clk),
    .rst        (rst),
    .start      (correlate_start),
    .antenna    (antenna),
    .inv        (inv),
    .phase_init (phase_init),
    .delta_init (delta_init),
    .ib_req     (correlator_ib_req),
    .ib_addr    (correlator_ib_addr),
    .ib_rdata   (correlator_ib_rdata),
    .wb_req     (correlator_wb_req),
    .wb_we      (correlator_wb_we),
    .wb_addr    (correlator_wb_addr),
    .wb_wdata   (correlator_wb_wdata),
    .done       (correlate_done)
  );

  // -------------------------------------------------------------------
  // Transform
  // -------------------------------------------------------------------

  logic         transform_wb0_req;
  logic         transform_wb0_we;
  logic [7:0]   transform_wb0_addr;
  logic [127:0] transform_wb0_wdata;
  logic         transform_wb1_req;
  logic         transform_wb1_we;
  logic [7:0]   transform_wb1_addr;
  logic [127:0] transform_wb1_wdata;
  logic         transform_pb_req;
  logic         transform_pb_we;
  logic [7:0]   transform_pb_addr;
  logic [127:0] transform_pb_wdata;
  logic [127:0] wb0_rdata;
  logic [127:0] wb1_rdata;

  prd_fft u_fft (
    .clk       (transform_clk),
    .rst       (rst),
    .start     (transform_start),
    .wb0_req   (transform_wb0_req),
    .wb0_we    (transform_wb0_we),
    .wb0_addr  (transform_wb0_addr),
    .wb0_wdata (transform_wb0_wdata),
    .wb0_rdata (wb0_rdata),
    .wb1_req   (transform_wb1_req),
    .wb1_we    (transform_wb1_we),
    .wb1_addr  (transform_wb1_addr),
    .wb1_wdata (transform_wb1_wdata),
    .wb1_rdata (wb1_rdata),
    .pb_req    (transform_pb_req),
    .pb_we     (transform_pb_we),
    .pb_addr   (transform_pb_addr),
    .pb_wdata  (transform_pb_wdata),
    .done      (transform_done)
  );

  // -------------------------------------------------------------------
  // Cancellation
  // -------------------------------------------------------------------

  logic [3:0]          cancel_pb_req;
  logic [3:0]          cancel_pb_we;
  logic [3:0][7:0]     cancel_pb_addr;
  logic [3:0][127:0]   cancel_pb_wdata;
  logic [3:0][127:0]   pb_rdata;
  logic                record_valid;
  logic [191:0]        record;

  prd_cancel #(
    .CANCEL_LANES (CANCEL_LANES)
  ) u_cancel (
    .clk            (cancel_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .sweep_start    (sweep_start),
    .sweep_first    (sweep_first),
    .sweep_done     (sweep_done),
    .fit_start      (fit_start),
    .iteration      (iteration),
    .fit_done       (fit_done),
    .alias_q16      (alias_q16),
    .alias_bins     (alias_bins),
    .window_q       (window_q),
    .window_bins    (window_bins),
    .num_windows    (num_windows),
    .group_step     (group_step),
    .wrap_step      (wrap_step),
    .group_last     (group_last),
    .last_index     (last_index),
    .first_preamble (first_preamble),
    .first_index    (first_index),
    .first_start    (first_start),
    .restricted     (restricted),
    .slide_len      (slide_len),
    .k_a            (k_a),
    .k_b            (k_b),
    .k_c            (k_c),
    .k_d            (k_d),
    .k_e            (k_e),
    .root_slot      (root_slot),
    .preamble_base  (preamble_base),
    .config_tag     (config_tag),
    .pb_req         (cancel_pb_req),
    .pb_we          (cancel_pb_we),
    .pb_addr        (cancel_pb_addr),
    .pb_wdata       (cancel_pb_wdata),
    .pb_rdata       (pb_rdata),
    .record_valid   (record_valid),
    .record         (record)
  );

  // -------------------------------------------------------------------
  // Detection output
  // -------------------------------------------------------------------

  prd_axis_out u_axis_out (
    .clk           (output_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .record_valid  (record_valid),
    .record        (record),
    .space         (space),
    .busy          (output_busy),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast)
  );

  // -------------------------------------------------------------------
  // Input buffers
  // -------------------------------------------------------------------

  // The packer owns the write side and the correlator the read side.
  // Only the request, write enable and address need a multiplexer.
  logic [3:0][127:0] ib_rdata;

  for (genvar a = 0; a < 4; a++) begin : g_ib
    logic       req;
    logic [7:0] addr;

    assign req  = ib_select_correlator[a] ? correlator_ib_req  : packer_req;
    assign addr = ib_select_correlator[a] ? correlator_ib_addr : packer_addr;

    prd_sram_256x128 u_ib (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .req     (req),
      .we      (!ib_select_correlator[a]),
      .addr    (addr),
      .wdata   (packer_wdata[a]),
      .rdata   (ib_rdata[a])
    );
  end

  assign correlator_ib_rdata = ib_rdata[antenna];

  // -------------------------------------------------------------------
  // Work banks
  // -------------------------------------------------------------------

  logic         wb0_req;
  logic         wb0_we;
  logic [7:0]   wb0_addr;
  logic [127:0] wb0_wdata;

  assign wb0_req   = wb0_select_transform ? transform_wb0_req   : correlator_wb_req;
  assign wb0_we    = wb0_select_transform ? transform_wb0_we    : correlator_wb_we;
  assign wb0_addr  = wb0_select_transform ? transform_wb0_addr  : correlator_wb_addr;
  assign wb0_wdata = wb0_select_transform ? transform_wb0_wdata : correlator_wb_wdata;

  prd_sram_256x128 u_wb0 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .req     (wb0_req),
    .we      (wb0_we),
    .addr    (wb0_addr),
    .wdata   (wb0_wdata),
    .rdata   (wb0_rdata)
  );

  prd_sram_256x128 u_wb1 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .req     (transform_wb1_req),
    .we      (transform_wb1_we),
    .addr    (transform_wb1_addr),
    .wdata   (transform_wb1_wdata),
    .rdata   (wb1_rdata)
  );

  // -------------------------------------------------------------------
  // Profile banks
  // -------------------------------------------------------------------

  for (genvar a = 0; a < 4; a++) begin : g_pb
    logic         req;
    logic         we;
    logic [7:0]   addr;
    logic [127:0] wdata;

    assign req   = pb_select_transform[a] ? transform_pb_req   : cancel_pb_req[a];
    assign we    = pb_select_transform[a] ? transform_pb_we    : cancel_pb_we[a];
    assign addr  = pb_select_transform[a] ? transform_pb_addr  : cancel_pb_addr[a];
    assign wdata = pb_select_transform[a] ? transform_pb_wdata : cancel_pb_wdata[a];

    prd_sram_256x128 u_pb (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .req     (req),
      .we      (we),
      .addr    (addr),
      .wdata   (wdata),
      .rdata   (pb_rdata[a])
    );
  end

endmodule
