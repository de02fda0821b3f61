// Top level of the load return reorder buffer: eight bank partitions around the central band.
module rob_top #(
  parameter int RET_CREDITS = 8
) (
  input  logic         core_clk,
  input  logic         apb_clk,
  input  logic         core_rst_n,
  input  logic         apb_rst_n,

  // ALLOCATION
  input  logic         alloc_valid,
  output logic         alloc_ready,
  input  logic [4:0]   alloc_wave,
  input  logic [45:0]  alloc_line,
  input  logic [1:0]   alloc_sector,
  input  logic [7:0]   alloc_dest,
  input  logic [31:0]  alloc_lanes,
  input  logic         alloc_acquire,

  // MISS REQUEST
  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [7:0]   miss_tag,
  output logic [45:0]  miss_line,
  output logic [1:0]   miss_sector,

  // FILL
  input  logic         fill0_valid,
  output logic         fill0_ready,
  input  logic [7:0]   fill0_tag,
  input  logic [255:0] fill0_data,
  input  logic         fill1_valid,
  output logic         fill1_ready,
  input  logic [7:0]   fill1_tag,
  input  logic [255:0] fill1_data,

  // RETURN
  output logic         ret0_valid,
  output logic [4:0]   ret0_wave,
  output logic [7:0]   ret0_dest,
  output logic [31:0]  ret0_lanes,
  output logic [255:0] ret0_data,
  input  logic         ret0_credit,
  output logic         ret1_valid,
  output logic [4:0]   ret1_wave,
  output logic [7:0]   ret1_dest,
  output logic [31:0]  ret1_lanes,
  output logic [255:0] ret1_data,
  input  logic         ret1_credit,

  // CONFIGURATION
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // SCAN
  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  // Must match the default of rob_bank, which is instantiated without an
  // override.
  localparam int ENTRIES = 29;
  localparam int MISS_DEPTH = 4;

  // RESETS
  // The synchronized resets also clear the data synchronizers of their own
  // domain asynchronously, which is intended.
  /* verilator lint_off SYNCASYNCNET */
  logic       core_reset_n;
  logic       apb_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic       east_reset_n;
  logic       register_reset_n;
  logic [7:0] bank_reset_n;

  rob_reset_control u_reset_control (
    .core_clk         (core_clk),
    .apb_clk          (apb_clk),
    .core_rst_n       (core_rst_n),
    .apb_rst_n        (apb_rst_n),
    .core_reset_n     (core_reset_n),
    .east_reset_n     (east_reset_n),
    .register_reset_n (register_reset_n),
    .apb_reset_n      (apb_reset_n),
    .bank_reset_n     (bank_reset_n)
  );

  // BANK SIGNALS
  logic [7:0]        bank_alloc_valid;
  logic [4:0]        bank_alloc_entry;
  logic [4:0]        bank_alloc_wave;
  logic [45:0]       bank_alloc_line;
  logic [7:0]        bank_alloc_dest;
  logic [31:0]       bank_alloc_lanes;
  logic              bank_alloc_acquire;
  logic [2:0]        bank_alloc_wait;
  logic [2:0]        bank_alloc_ahead;
  logic [7:0]        bank_fill_valid;
  logic [7:0][4:0]   bank_fill_entry;
  logic [7:0][255:0] bank_fill_data;
  logic [31:0]       release_vector;
  logic [31:0]       grant_vector;
  logic [31:0]       grant_next;
  logic [7:0]        parity_inject;
  logic [7:0]        queue_pop;
  logic [7:0]        release_valid;
  logic [7:0][4:0]   release_wave;
  logic [7:0]        free_valid;
  logic [7:0][4:0]   free_entry;
  logic [7:0][1:0]   queue_count;
  logic [7:0][4:0]   queue_wave0;
  logic [7:0]        queue_acquire0;
  logic [7:0][2:0]   queue_ahead0;
  logic [7:0][4:0]   queue_wave1;
  logic [7:0]        queue_acquire1;
  logic [7:0][2:0]   queue_ahead1;
  logic [7:0][7:0]   head_dest;
  logic [7:0][31:0]  head_lanes;
  logic [7:0][255:0] head_data;
  logic [7:0][7:0]   head_age;
  logic [7:0]        parity_error_valid;
  logic [7:0][4:0]   parity_error_entry;
  logic [7:0]        fill_error_valid;
  logic [7:0][4:0]   fill_error_entry;
  logic [7:0][3:0]   bank_scan_out;

  // ALLOCATION PORT
  logic        alloc_port_ready;
  logic        alloc_west_valid;
  logic        alloc_west_ready;
  logic [4:0]  alloc_west_wave;
  logic [45:0] alloc_west_line;
  logic [1:0]  alloc_west_sector;
  logic [7:0]  alloc_west_dest;
  logic [31:0] alloc_west_lanes;
  logic        alloc_west_acquire;

  rob_skid_buffer #(
    .WIDTH (94)
  ) u_alloc_buffer (
    .clk       (core_clk),
    .reset_n   (core_reset_n),
    .in_valid  (alloc_valid),
    .in_ready  (alloc_port_ready),
    .in_data   ({alloc_wave, alloc_line, alloc_sector, alloc_dest, alloc_lanes, alloc_acquire}),
    .out_valid (alloc_west_valid),
    .out_ready (alloc_west_ready),
    .out_data  ({alloc_west_wave, alloc_west_line, alloc_west_sector, alloc_west_dest, alloc_west_lanes, alloc_west_acquire})
  );

  // Ready and valid outputs are gated by the reset synchronizer, which
  // asserts asynchronously, so that no transfer completes at the first
  // edge after a reset begins.
  assign alloc_ready = alloc_port_ready && core_reset_n;

  // ALLOCATION STAGE AND ACQUIRE TRACKER
  logic        allocate_acquire;
  logic [4:0]  allocate_wave;
  logic [2:0]  wait_count;
  logic        miss_credit;
  logic        miss_push;
  logic [7:0]  miss_push_tag;
  logic [45:0] miss_push_line;
  logic [1:0]  miss_push_sector;

  rob_alloc_stage #(
    .ENTRIES    (ENTRIES),
    .MISS_DEPTH (MISS_DEPTH)
  ) u_alloc_stage (
    .clk              (core_clk),
    .reset_n          (core_reset_n),
    .in_valid         (alloc_west_valid),
    .in_ready         (alloc_west_ready),
    .in_wave          (alloc_west_wave),
    .in_line          (alloc_west_line),
    .in_sector        (alloc_west_sector),
    .in_dest          (alloc_west_dest),
    .in_lanes         (alloc_west_lanes),
    .in_acquire       (alloc_west_acquire),
    .free_valid       (free_valid),
    .free_entry       (free_entry),
    .allocate_acquire (allocate_acquire),
    .allocate_wave    (allocate_wave),
    .wait_count       (wait_count),
    .grant_next       (grant_next),
    .miss_credit      (miss_credit),
    .miss_valid       (miss_push),
    .miss_tag         (miss_push_tag),
    .miss_line        (miss_push_line),
    .miss_sector      (miss_push_sector),
    .bank_alloc_valid (bank_alloc_valid),
    .alloc_entry      (bank_alloc_entry),
    .alloc_wave       (bank_alloc_wave),
    .alloc_line       (bank_alloc_line),
    .alloc_dest       (bank_alloc_dest),
    .alloc_lanes      (bank_alloc_lanes),
    .alloc_acquire    (bank_alloc_acquire),
    .alloc_wait       (bank_alloc_wait),
    .alloc_ahead      (bank_alloc_ahead)
  );

  rob_acquire_tracker u_acquire_tracker (
    .clk              (core_clk),
    .reset_n          (core_reset_n),
    .release_valid    (release_valid),
    .release_wave     (release_wave),
    .allocate_acquire (allocate_acquire),
    .allocate_wave    (allocate_wave),
    .wait_count       (wait_count),
    .release_vector   (release_vector)
  );

  // MISS REQUEST
  logic miss_buffer_valid;

  rob_miss_buffer #(
    .DEPTH (MISS_DEPTH)
  ) u_miss_buffer (
    .clk        (core_clk),
    .reset_n    (core_reset_n),
    .push       (miss_push),
    .push_data  ({miss_push_tag, miss_push_line, miss_push_sector}),
    .miss_valid (miss_buffer_valid),
    .miss_ready (miss_ready),
    .miss_data  ({miss_tag, miss_line, miss_sector}),
    .credit     (miss_credit)
  );

  assign miss_valid = miss_buffer_valid && east_reset_n;

  // FILL PORTS
  logic [1:0]        fill_port_ready;
  logic [1:0]        fill_head_valid;
  logic [1:0]        fill_head_pop;
  logic [1:0][7:0]   fill_head_tag;
  logic [1:0][255:0] fill_head_data;

  rob_skid_buffer #(
    .WIDTH (264)
  ) u_fill0_buffer (
    .clk       (core_clk),
    .reset_n   (core_reset_n),
    .in_valid  (fill0_valid),
    .in_ready  (fill_port_ready[0]),
    .in_data   ({fill0_tag, fill0_data}),
    .out_valid (fill_head_valid[0]),
    .out_ready (fill_head_pop[0]),
    .out_data  ({fill_head_tag[0], fill_head_data[0]})
  );

  rob_skid_buffer #(
    .WIDTH (264)
  ) u_fill1_buffer (
    .clk       (core_clk),
    .reset_n   (core_reset_n),
    .in_valid  (fill1_valid),
    .in_ready  (fill_port_ready[1]),
    .in_data   ({fill1_tag, fill1_data}),
    .out_valid (fill_head_valid[1]),
    .out_ready (fill_head_pop[1]),
    .out_data  ({fill_head_tag[1], fill_head_data[1]})
  );

  assign fill0_ready = fill_port_ready[0] && east_reset_n;
  assign fill1_ready = fill_port_ready[1] && east_reset_n;

  rob_fill_crossbar u_fill_crossbar (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .channel_valid (fill_head_valid),
    .channel_pop   (fill_head_pop),
    .channel_tag   (fill_head_tag),
    .channel_data  (fill_head_data),
    .fill_valid    (bank_fill_valid),
    .fill_entry    (bank_fill_entry),
    .fill_data     (bank_fill_data)
  );

  // RETURN
  logic [1:0][7:0]   grant_select;
  logic [1:0]        credit_return;
  logic [1:0]        ret_port_valid;
  logic [1:0][4:0]   ret_port_wave;
  logic [1:0][7:0]   ret_port_dest;
  logic [1:0][31:0]  ret_port_lanes;
  logic [1:0][255:0] ret_port_data;
  logic [1:0]        sample_valid;
  logic [1:0][2:0]   sample_bank;
  logic [1:0][7:0]   sample_age;

  rob_return_arbiter #(
    .RET_CREDITS (RET_CREDITS)
  ) u_return_arbiter (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .queue_count    (queue_count),
    .queue_wave0    (queue_wave0),
    .queue_acquire0 (queue_acquire0),
    .queue_ahead0   (queue_ahead0),
    .queue_wave1    (queue_wave1),
    .queue_acquire1 (queue_acquire1),
    .queue_ahead1   (queue_ahead1),
    .credit_return  (credit_return),
    .grant_select   (grant_select),
    .queue_pop      (queue_pop),
    .grant_vector   (grant_vector),
    .grant_next     (grant_next)
  );

  rob_return_crossbar #(
    .RET_CREDITS (RET_CREDITS)
  ) u_return_crossbar (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .grant_select  (grant_select),
    .head_wave     (queue_wave0),
    .head_dest     (head_dest),
    .head_lanes    (head_lanes),
    .head_data     (head_data),
    .head_age      (head_age),
    .ret_valid     (ret_port_valid),
    .ret_wave      (ret_port_wave),
    .ret_dest      (ret_port_dest),
    .ret_lanes     (ret_port_lanes),
    .ret_data      (ret_port_data),
    .ret_credit    ({ret1_credit, ret0_credit}),
    .credit_return (credit_return),
    .sample_valid  (sample_valid),
    .sample_bank   (sample_bank),
    .sample_age    (sample_age)
  );

  assign ret0_valid = ret_port_valid[0] && core_reset_n;
  assign ret0_wave = ret_port_wave[0];
  assign ret0_dest = ret_port_dest[0];
  assign ret0_lanes = ret_port_lanes[0];
  assign ret0_data = ret_port_data[0];
  assign ret1_valid = ret_port_valid[1] && core_reset_n;
  assign ret1_wave = ret_port_wave[1];
  assign ret1_dest = ret_port_dest[1];
  assign ret1_lanes = ret_port_lanes[1];
  assign ret1_data = ret_port_data[1];

  // CONFIGURATION
  logic        apb_ready_q;
  logic        apb_error_q;
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [7:0]  request_wdata;
  logic        apb_clear;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        core_ready;

  rob_apb_port #(
    .ENTRIES     (ENTRIES),
    .RET_CREDITS (RET_CREDITS)
  ) u_apb_port (
    .clk             (apb_clk),
    .reset_n         (apb_reset_n),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .paddr           (apb_paddr),
    .pwdata          (apb_pwdata),
    .prdata          (apb_prdata),
    .pready          (apb_ready_q),
    .pslverr         (apb_error_q),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .apb_clear       (apb_clear),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .core_ready      (core_ready)
  );

  assign apb_pready = apb_ready_q && apb_reset_n;
  assign apb_pslverr = apb_error_q && apb_reset_n;

  rob_core_registers u_core_registers (
    .clk                (core_clk),
    .reset_n            (core_reset_n),
    .register_reset_n   (register_reset_n),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .apb_clear          (apb_clear),
    .acknowledge        (acknowledge),
    .response_data      (response_data),
    .core_ready         (core_ready),
    .parity_error_valid (parity_error_valid),
    .parity_error_entry (parity_error_entry),
    .fill_error_valid   (fill_error_valid),
    .fill_error_entry   (fill_error_entry),
    .parity_inject      (parity_inject),
    .sample_valid       (sample_valid),
    .sample_bank        (sample_bank),
    .sample_age         (sample_age)
  );

  // BANKS
  // Chain k runs from scan_in[k] through the four chains of u_bank<k> in
  // order. Chains 8 and 9 hold the top's own flip-flops and are stitched
  // into the netlist after synthesis.
  rob_bank u_bank0 (
    .clk                (core_clk),
    .rst_n              (bank_reset_n[0]),
    .scan_en            (scan_en),
    .scan_in            ({bank_scan_out[0][2:0], scan_in[0]}),
    .scan_out           (bank_scan_out[0]),
    .alloc_valid        (bank_alloc_valid[0]),
    .alloc_entry        (bank_alloc_entry),
    .alloc_wave         (bank_alloc_wave),
    .alloc_line         (bank_alloc_line),
    .alloc_dest         (bank_alloc_dest),
    .alloc_lanes        (bank_alloc_lanes),
    .alloc_acquire      (bank_alloc_acquire),
    .alloc_wait         (bank_alloc_wait),
    .alloc_ahead        (bank_alloc_ahead),
    .fill_valid         (bank_fill_valid[0]),
    .fill_entry         (bank_fill_entry[0]),
    .fill_data          (bank_fill_data[0]),
    .release_vector     (release_vector),
    .grant_vector       (grant_vector),
    .parity_inject      (parity_inject[0]),
    .queue_pop          (queue_pop[0]),
    .release_valid      (release_valid[0]),
    .release_wave       (release_wave[0]),
    .free_valid         (free_valid[0]),
    .free_entry         (free_entry[0]),
    .queue_count        (queue_count[0]),
    .queue_wave0        (queue_wave0[0]),
    .queue_acquire0     (queue_acquire0[0]),
    .queue_ahead0       (queue_ahead0[0]),
    .queue_wave1        (queue_wave1[0]),
    .queue_acquire1     (queue_acquire1[0]),
    .queue_ahead1       (queue_ahead1[0]),
    .head_dest          (head_dest[0]),
    .head_lanes         (head_lanes[0]),
    .head_data          (head_data[0]),
    .head_age           (head_age[0]),
    .parity_error_valid (parity_error_valid[0]),
    .parity_error_entry (parity_error_entry[0]),
    .fill_error_valid   (fill_error_valid[0]),
    .fill_error_entry   (fill_error_entry[0])
  );

  rob_bank u_bank1 (
    .clk                (core_clk),
    .rst_n              (bank_reset_n[1]),
    .scan_en            (scan_en),
    .scan_in            ({bank_scan_out[1][2:0], scan_in[1]}),
    .scan_out           (bank_scan_out[1]),
    .alloc_valid        (bank_alloc_valid[1]),
    .alloc_entry        (bank_alloc_entry),
    .alloc_wave         (bank_alloc_wave),
    .alloc_line         (bank_alloc_line),
    .alloc_dest         (bank_alloc_dest),
    .alloc_lanes        (bank_alloc_lanes),
    .alloc_acquire      (bank_alloc_acquire),
    .alloc_wait         (bank_alloc_wait),
    .alloc_ahead        (bank_alloc_ahead),
    .fill_valid         (bank_fill_valid[1]),
    .fill_entry         (bank_fill_entry[1]),
    .fill_data          (bank_fill_data[1]),
    .release_vector     (release_vector),
    .grant_vector       (grant_vector),
    .parity_inject      (parity_inject[1]),
    .queue_pop          (queue_pop[1]),
    .release_valid      (release_valid[1]),
    .release_wave       (release_wave[1]),
    .free_valid         (free_valid[1]),
    .free_entry         (free_entry[1]),
    .queue_count        (queue_count[1]),
    .queue_wave0        (queue_wave0[1]),
    .queue_acquire0     (queue_acquire0[1]),
    .queue_ahead0       (queue_ahead0[1]),
    .queue_wave1        (queue_wave1[1]),
    .queue_acquire1     (queue_acquire1[1]),
    .queue_ahead1       (queue_ahead1[1]),
    .head_dest          (head_dest[1]),
    .head_lanes         (head_lanes[1]),
    .head_data          (head_data[1]),
    .head_age           (head_age[1]),
    .parity_error_valid (parity_error_valid[1]),
    .parity_error_entry (parity_error_entry[1]),
    .fill_error_valid   (fill_error_valid[1]),
    .fill_error_entry   (fill_error_entry[1])
  );

  rob_bank u_bank2 (
    .clk                (core_clk),
    .rst_n              (bank_reset_n[2]),
    .scan_en            (scan_en),
    .scan_in            ({bank_scan_out[2][2:0], scan_in[2]}),
    .scan_out           (bank_scan_out[2]),
    .alloc_valid        (bank_alloc_valid[2]),
    .alloc_entry        (bank_alloc_entry),
    .alloc_wave         (bank_alloc_wave),
    .alloc_line         (bank_alloc_line),
    .alloc_dest         (bank_alloc_dest),
    .alloc_lanes        (bank_alloc_lanes),
    .alloc_acquire      (bank_alloc_acquire),
    .alloc_wait         (bank_alloc_wait),
    .alloc_ahead        (bank_alloc_ahead),
    .fill_valid         (bank_fill_valid[2]),
    .fill_entry         (bank_fill_entry[2]),
    .fill_data          (bank_fill_data[2]),
    .release_vector     (release_vector),
    .grant_vector       (grant_vector),
    .parity_inject      (parity_inject[2]),
    .queue_pop          (queue_pop[2]),
    .release_valid      (release_valid[2]),
    .release_wave       (release_wave[2]),
    .free_valid         (free_valid[2]),
    .free_entry         (free_entry[2]),
    .queue_count        (queue_count[2]),
    .queue_wave0        (queue_wave0[2]),
    .queue_acquire0     (queue_acquire0[2]),
    .queue_ahead0       (queue_ahead0[2]),
    .queue_wave1        (queue_wave1[2]),
    .queue_acquire1     (queue_acquire1[2]),
    .queue_ahead1       (queue_ahead1[2]),
    .head_dest          (head_dest[2]),
    .head_lanes         (head_lanes[2]),
    .head_data          (head_data[2]),
    .head_age           (head_age[2]),
    .parity_error_valid (parity_error_valid[2]),
    .parity_error_entry (parity_error_entry[2]),
    .fill_error_valid   (fill_error_valid[2]),
    .fill_error_entry   (fill_error_entry[2])
  );

  rob_bank u_bank3 (
    .clk                (core_clk),
    .rst_n              (bank_reset_n[3]),
    .scan_en            (scan_en),
    .scan_in            ({bank_scan_out[3][2:0], scan_in[3]}),
    .scan_out           (bank_scan_out[3]),
    .alloc_valid        (bank_alloc_valid[3]),
    .alloc_entry        (bank_alloc_entry),
    .alloc_wave         (bank_alloc_wave),
    .alloc_line         (bank_alloc_line),
    .alloc_dest         (bank_alloc_dest),
    .alloc_lanes        (bank_alloc_lanes),
    .alloc_acquire      (bank_alloc_acquire),
    .alloc_wait         (bank_alloc_wait),
    .alloc_ahead        (bank_alloc_ahead),
    .fill_valid         (bank_fill_valid[3]),
    .fill_entry         (bank_fill_entry[3]),
    .fill_data          (bank_fill_data[3]),
    .release_vector     (release_vector),
    .grant_vector       (grant_vector),
    .parity_inject      (parity_inject[3]),
    .queue_pop          (queue_pop[3]),
    .release_valid      (release_valid[3]),
    .release_wave       (release_wave[3]),
    .free_valid         (free_valid[3]),
    .free_entry         (free_entry[3]),
    .queue_count        (queue_count[3]),
    .queue_wave0        (queue_wave0[3]),
    .queue_acquire0     (queue_acquire0[3]),
    .queue_ahead0       (queue_ahead0[3]),
    .queue_wave1        (queue_wave1[3]),
    .queue_acquire1     (queue_acquire1[3]),
    .queue_ahead1       (queue_ahead1[3]),
    .head_dest          (head_dest[3]),
    .head_lanes         (head_lanes[3]),
    .head_data          (head_data[3]),
    .head_age           (head_age[3]),
    .parity_error_valid (parity_error_valid[3]),
    .parity_error_entry (parity_error_entry[3]),
    .fill_error_valid   (fill_error_valid[3]),
    .fill_error_entry   (fill_error_entry[3])
  );

  rob_bank u_bank4 (
    .clk                (core_clk),
    .rst_n              (bank_reset_n[4]),
    .scan_en            (scan_en),
    .scan_in            ({bank_scan_out[4][2:0], scan_in[4]}),
    .scan_out           (bank_scan_out[4]),
    .alloc_valid        (bank_alloc_valid[4]),
    .alloc_entry        (bank_alloc_entry),
    .alloc_wave         (bank_alloc_wave),
    .alloc_line         (bank_alloc_line),
    .alloc_dest         (bank_alloc_dest),
    .alloc_lanes        (bank_alloc_lanes),
    .alloc_acquire      (bank_alloc_acquire),
    .alloc_wait         (bank_alloc_wait),
    .alloc_ahead        (bank_alloc_ahead),
    .fill_valid         (bank_fill_valid[4]),
    .fill_entry         (bank_fill_entry[4]),
    .fill_data          (bank_fill_data[4]),
    .release_vector     (release_vector),
    .grant_vector       (grant_vector),
    .parity_inject      (parity_inject[4]),
    .queue_pop          (queue_pop[4]),
    .release_valid      (release_valid[4]),
    .release_wave       (release_wave[4]),
    .free_valid         (free_valid[4]),
    .free_entry         (free_entry[4]),
    .queue_count        (queue_count[4]),
    .queue_wave0        (queue_wave0[4]),
    .queue_acquire0     (queue_acquire0[4]),
    .queue_ahead0       (queue_ahead0[4]),
    .queue_wave1        (queue_wave1[4]),
    .queue_acquire1     (queue_acquire1[4]),
    .queue_ahead1       (queue_ahead1[4]),
    .head_dest          (head_dest[4]),
    .head_lanes         (head_lanes[4]),
    .head_data          (head_data[4]),
    .head_age           (head_age[4]),
    .parity_error_valid (parity_error_valid[4]),
    .parity_error_entry (parity_error_entry[4]),
    .fill_error_valid   (fill_error_valid[4]),
    .fill_error_entry   (fill_error_entry[4])
  );

  rob_bank u_bank5 (
    .clk                (core_clk),
    .rst_n              (bank_reset_n[5]),
    .scan_en            (scan_en),
    .scan_in            ({bank_scan_out[5][2:0], scan_in[5]}),
    .scan_out           (bank_scan_out[5]),
    .alloc_valid        (bank_alloc_valid[5]),
    .alloc_entry        (bank_alloc_entry),
    .alloc_wave         (bank_alloc_wave),
    .alloc_line         (bank_alloc_line),
    .alloc_dest         (bank_alloc_dest),
    .alloc_lanes        (bank_alloc_lanes),
    .alloc_acquire      (bank_alloc_acquire),
    .alloc_wait         (bank_alloc_wait),
    .alloc_ahead        (bank_alloc_ahead),
    .fill_valid         (bank_fill_valid[5]),
    .fill_entry         (bank_fill_entry[5]),
    .fill_data          (bank_fill_data[5]),
    .release_vector     (release_vector),
    .grant_vector       (grant_vector),
    .parity_inject      (parity_inject[5]),
    .queue_pop          (queue_pop[5]),
    .release_valid      (release_valid[5]),
    .release_wave       (release_wave[5]),
    .free_valid         (free_valid[5]),
    .free_entry         (free_entry[5]),
    .queue_count        (queue_count[5]),
    .queue_wave0        (queue_wave0[5]),
    .queue_acquire0     (queue_acquire0[5]),
    .queue_ahead0       (queue_ahead0[5]),
    .queue_wave1        (queue_wave1[5]),
    .queue_acquire1     (queue_acquire1[5]),
    .queue_ahead1       (queue_ahead1[5]),
    .head_dest          (head_dest[5]),
    .head_lanes         (head_lanes[5]),
    .head_data          (head_data[5]),
    .head_age           (head_age[5]),
    .parity_error_valid (parity_error_valid[5]),
    .parity_error_entry (parity_error_entry[5]),
    .fill_error_valid   (fill_error_valid[5]),
    .fill_error_entry   (fill_error_entry[5])
  );

  rob_bank u_bank6 (
    .clk                (core_clk),
    .rst_n              (bank_reset_n[6]),
    .scan_en            (scan_en),
    .scan_in            ({bank_scan_out[6][2:0], scan_in[6]}),
    .scan_out           (bank_scan_out[6]),
    .alloc_valid        (bank_alloc_valid[6]),
    .alloc_entry        (bank_alloc_entry),
    .alloc_wave         (bank_alloc_wave),
    .alloc_line         (bank_alloc_line),
    .alloc_dest         (bank_alloc_dest),
    .alloc_lanes        (bank_alloc_lanes),
    .alloc_acquire      (bank_alloc_acquire),
    .alloc_wait         (bank_alloc_wait),
    .alloc_ahead        (bank_alloc_ahead),
    .fill_valid         (bank_fill_valid[6]),
    .fill_entry         (bank_fill_entry[6]),
    .fill_data          (bank_fill_data[6]),
    .release_vector     (release_vector),
    .grant_vector       (grant_vector),
    .parity_inject      (parity_inject[6]),
    .queue_pop          (queue_pop[6]),
    .release_valid      (release_valid[6]),
    .release_wave       (release_wave[6]),
    .free_valid         (free_valid[6]),
    .free_entry         (free_entry[6]),
    .queue_count        (queue_count[6]),
    .queue_wave0        (queue_wave0[6]),
    .queue_acquire0     (queue_acquire0[6]),
    .queue_ahead0       (queue_ahead0[6]),
    .queue_wave1        (queue_wave1[6]),
    .queue_acquire1     (queue_acquire1[6]),
    .queue_ahead1       (queue_ahead1[6]),
    .head_dest          (head_dest[6]),
    .head_lanes         (head_lanes[6]),
    .head_data          (head_data[6]),
    .head_age           (head_age[6]),
    .parity_error_valid (parity_error_valid[6]),
    .parity_error_entry (parity_error_entry[6]),
    .fill_error_valid   (fill_error_valid[6]),
    .fill_error_entry   (fill_error_entry[6])
  );

  rob_bank u_bank7 (
    .clk                (core_clk),
    .rst_n              (bank_reset_n[7]),
    .scan_en            (scan_en),
    .scan_in            ({bank_scan_out[7][2:0], scan_in[7]}),
    .scan_out           (bank_scan_out[7]),
    .alloc_valid        (bank_alloc_valid[7]),
    .alloc_entry        (bank_alloc_entry),
    .alloc_wave         (bank_alloc_wave),
    .alloc_line         (bank_alloc_line),
    .alloc_dest         (bank_alloc_dest),
    .alloc_lanes        (bank_alloc_lanes),
    .alloc_acquire      (bank_alloc_acquire),
    .alloc_wait         (bank_alloc_wait),
    .alloc_ahead        (bank_alloc_ahead),
    .fill_valid         (bank_fill_valid[7]),
    .fill_entry         (bank_fill_entry[7]),
    .fill_data          (bank_fill_data[7]),
    .release_vector     (release_vector),
    .grant_vector       (grant_vector),
    .parity_inject      (parity_inject[7]),
    .queue_pop          (queue_pop[7]),
    .release_valid      (release_valid[7]),
    .release_wave       (release_wave[7]),
    .free_valid         (free_valid[7]),
    .free_entry         (free_entry[7]),
    .queue_count        (queue_count[7]),
    .queue_wave0        (queue_wave0[7]),
    .queue_acquire0     (queue_acquire0[7]),
    .queue_ahead0       (queue_ahead0[7]),
    .queue_wave1        (queue_wave1[7]),
    .queue_acquire1     (queue_acquire1[7]),
    .queue_ahead1       (queue_ahead1[7]),
    .head_dest          (head_dest[7]),
    .head_lanes         (head_lanes[7]),
    .head_data          (head_data[7]),
    .head_age           (head_age[7]),
    .parity_error_valid (parity_error_valid[7]),
    .parity_error_entry (parity_error_entry[7]),
    .fill_error_valid   (fill_error_valid[7]),
    .fill_error_entry   (fill_error_entry[7])
  );

  assign scan_out[7:0] = {bank_scan_out[7][3], bank_scan_out[6][3], bank_scan_out[5][3], bank_scan_out[4][3], bank_scan_out[3][3], bank_scan_out[2][3], bank_scan_out[1][3], bank_scan_out[0][3]};
  assign scan_out[9:8] = 2'b00;

  logic unused_scan_in;

  assign unused_scan_in = ^scan_in[9:8];

endmodule
