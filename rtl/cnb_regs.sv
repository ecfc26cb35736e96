// Ring register file with the configuration and status crossings to the core clock.
module cnb_regs #(
  parameter int LANES = 3
) (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        core_clk,
  input  logic        core_reset,
  // Reads have no side effect and no clock gate is used here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic        reg_write,
  input  logic        reg_read,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]  reg_address,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,
  output logic        ring_out_irq,
  output logic [2:0]  cfg_dims,
  output logic [3:0]  cfg_iterations,
  output logic [4:0]  cfg_rq_shift,
  output logic [31:0] cfg_residual_min,
  input  logic [3:0]  status_valid_mask,
  input  logic [3:0]  status_zero_flags,
  input  logic [3:0]  status_weak_flags,
  input  logic        status_busy,
  input  logic [15:0] status_iteration_jobs,
  input  logic [15:0] status_projection_jobs,
  input  logic [15:0] status_cov_frame_errors,
  input  logic [15:0] status_wgt_frame_errors,
  input  logic [15:0] status_coef_saturations
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONFIG = 8'h01;
  localparam logic [7:0] ADDRESS_RESIDUAL_MIN = 8'h02;
  localparam logic [7:0] ADDRESS_IRQ_ENABLE = 8'h03;
  localparam logic [7:0] ADDRESS_IRQ_STATUS = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h05;
  localparam logic [7:0] ADDRESS_ITERATION_JOBS = 8'h06;
  localparam logic [7:0] ADDRESS_PROJECTION_JOBS = 8'h07;
  localparam logic [7:0] ADDRESS_COV_FRAME_ERRORS = 8'h08;
  localparam logic [7:0] ADDRESS_WGT_FRAME_ERRORS = 8'h09;
  localparam logic [7:0] ADDRESS_COEF_SATURATIONS = 8'h0A;

  typedef struct packed {
    logic [5:0]  residual_min;
    logic [4:0]  rq_shift;
    logic [3:0]  iterations;
    logic [2:0]  dims;
  } config_fields_t;

  // Event bits in IRQ_STATUS order: iteration, projection, frame error, saturation.
  typedef struct packed {
    logic [3:0]  events;
    logic [15:0] coef_saturations;
    logic [15:0] wgt_frame_errors;
    logic [15:0] cov_frame_errors;
    logic [15:0] projection_jobs;
    logic [15:0] iteration_jobs;
    logic        busy;
    logic [3:0]  weak_flags;
    logic [3:0]  zero_flags;
    logic [3:0]  valid_mask;
  } status_fields_t;

  // reset values of CONFIG and RESIDUAL_MIN
  localparam logic [5:0] RESIDUAL_MIN_RESET = 6'd38;
  localparam logic [4:0] RQ_SHIFT_RESET = 5'd21;
  localparam logic [3:0] ITERATIONS_RESET = 4'd1;
  localparam logic [2:0] DIMS_RESET = 3'd4;
  localparam config_fields_t CONFIG_RESET = {RESIDUAL_MIN_RESET, RQ_SHIFT_RESET, ITERATIONS_RESET, DIMS_RESET};

  // resets across domains
  logic           core_reset_in_ring;
  logic           ring_reset_in_core;
  logic           ring_clear;
  logic           core_clear;

  // ring register file
  config_fields_t config_q;
  logic [3:0]     irq_enable_q;
  logic [3:0]     irq_status_q;
  logic [3:0]     irq_set;
  logic [3:0]     irq_clear;
  logic           irq_q;
  logic           config_written;

  // configuration handshake
  config_fields_t config_send_q;
  logic           config_pending_q;
  logic           config_loaded_q;
  logic           config_request_q;
  logic           config_load;
  logic           config_acknowledge_in_ring;
  logic           config_request_in_core;
  logic           config_acknowledge_q;
  logic           config_capture;

  // status handshake
  status_fields_t status_send_q;
  logic [3:0]     status_events;
  logic           status_events_valid_q;
  logic           status_loaded_q;
  logic           status_request_q;
  logic           status_load;
  logic           status_acknowledge_in_core;
  logic           status_request_in_ring;
  logic           status_acknowledge_q;
  logic           status_capture;
  logic           status_captured_q;
  status_fields_t status_copy_q;

  // RESETS ACROSS DOMAINS
  cnb_sync u_core_reset_to_ring_sync (
    .clk (ring_clk),
    .d   (core_reset),
    .q   (core_reset_in_ring)
  );

  cnb_sync u_ring_reset_to_core_sync (
    .clk (core_clk),
    .d   (ring_reset),
    .q   (ring_reset_in_core)
  );

  assign ring_clear = ring_reset | core_reset_in_ring;
  assign core_clear = core_reset | ring_reset_in_core;

  // RING REGISTER FILE
  assign config_written = reg_write & (reg_address == ADDRESS_CONFIG || reg_address == ADDRESS_RESIDUAL_MIN);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      config_q <= CONFIG_RESET;
      irq_enable_q <= '0;
    end else if (reg_write) begin
      if (reg_address == ADDRESS_CONFIG) begin
        config_q.dims <= reg_write_data[2:0];
        config_q.iterations <= reg_write_data[7:4];
        config_q.rq_shift <= reg_write_data[12:8];
      end
      if (reg_address == ADDRESS_RESIDUAL_MIN)
        config_q.residual_min <= reg_write_data[5:0];
      if (reg_address == ADDRESS_IRQ_ENABLE)
        irq_enable_q <= reg_write_data[3:0];
    end
  end

  // interrupt
  assign irq_clear = (reg_write && reg_address == ADDRESS_IRQ_STATUS) ? reg_write_data[3:0] : 4'b0;
  assign irq_set = status_captured_q ? status_copy_q.events : 4'b0;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      irq_status_q <= '0;
      irq_q <= 1'b0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_set;
      irq_q <= |(irq_status_q & irq_enable_q);
    end
  end

  assign ring_out_irq = irq_q & ~ring_reset;

  // read data
  always_comb begin
    case (reg_address)
      ADDRESS_ID:               reg_read_data = {16'h434E, 8'(LANES), 8'h01};
      ADDRESS_CONFIG:           reg_read_data = {19'b0, config_q.rq_shift, config_q.iterations, 1'b0, config_q.dims};
      ADDRESS_RESIDUAL_MIN:     reg_read_data = {26'd0, config_q.residual_min};
      ADDRESS_IRQ_ENABLE:       reg_read_data = {28'b0, irq_enable_q};
      ADDRESS_IRQ_STATUS:       reg_read_data = {28'b0, irq_status_q};
      ADDRESS_STATUS:           reg_read_data = {19'b0, status_copy_q.busy, status_copy_q.weak_flags, status_copy_q.zero_flags, status_copy_q.valid_mask};
      ADDRESS_ITERATION_JOBS:   reg_read_data = {16'b0, status_copy_q.iteration_jobs};
      ADDRESS_PROJECTION_JOBS:  reg_read_data = {16'b0, status_copy_q.projection_jobs};
      ADDRESS_COV_FRAME_ERRORS: reg_read_data = {16'b0, status_copy_q.cov_frame_errors};
      ADDRESS_WGT_FRAME_ERRORS: reg_read_data = {16'b0, status_copy_q.wgt_frame_errors};
      ADDRESS_COEF_SATURATIONS: reg_read_data = {16'b0, status_copy_q.coef_saturations};
      default:                  reg_read_data = '0;
    endcase
  end

  // CONFIGURATION HANDSHAKE, RING SIDE
  cnb_sync u_config_acknowledge_sync (
    .clk (ring_clk),
    .d   (config_acknowledge_q),
    .q   (config_acknowledge_in_ring)
  );

  assign config_load = config_pending_q & ~config_loaded_q & ~config_request_q & ~config_acknowledge_in_ring & ~ring_clear;

  // Every reset end and every write leaves one more transfer pending.
  always_ff @(posedge ring_clk) begin
    if (ring_clear)
      config_pending_q <= 1'b1;
    else if (config_written)
      config_pending_q <= 1'b1;
    else if (config_load)
      config_pending_q <= 1'b0;
  end

  // The held copy is reset only while the core is in reset, never by the ring's own reset,
  // so it cannot change under a capture that a ring reset has cut short.
  always_ff @(posedge ring_clk) begin
    if (core_reset_in_ring)
      config_send_q <= CONFIG_RESET;
    else if (config_load)
      config_send_q <= config_q;
  end

  // The request rises one edge after the load, so the held copy is stable before it.
  always_ff @(posedge ring_clk) begin
    if (ring_clear) begin
      config_loaded_q <= 1'b0;
      config_request_q <= 1'b0;
    end else begin
      config_loaded_q <= config_load;
      if (config_loaded_q)
        config_request_q <= 1'b1;
      else if (config_acknowledge_in_ring)
        config_request_q <= 1'b0;
    end
  end

  // CONFIGURATION HANDSHAKE, CORE SIDE
  cnb_sync u_config_request_sync (
    .clk (core_clk),
    .d   (config_request_q),
    .q   (config_request_in_core)
  );

  assign config_capture = config_request_in_core & ~config_acknowledge_q & ~core_clear;

  always_ff @(posedge core_clk) begin
    if (core_clear)
      config_acknowledge_q <= 1'b0;
    else
      config_acknowledge_q <= config_request_in_core;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      cfg_dims <= DIMS_RESET;
      cfg_iterations <= ITERATIONS_RESET;
      cfg_rq_shift <= RQ_SHIFT_RESET;
      cfg_residual_min <= {26'd0, RESIDUAL_MIN_RESET};
    end else if (config_capture) begin
      cfg_dims <= config_send_q.dims;
      cfg_iterations <= config_send_q.iterations;
      cfg_rq_shift <= config_send_q.rq_shift;
      cfg_residual_min <= {26'd0, config_send_q.residual_min};
    end
  end

  // STATUS HANDSHAKE, CORE SIDE
  cnb_sync u_status_acknowledge_sync (
    .clk (core_clk),
    .d   (status_acknowledge_q),
    .q   (status_acknowledge_in_core)
  );

  assign status_load = ~status_loaded_q & ~status_request_q & ~status_acknowledge_in_core & ~core_clear;

  // Changes are found against the snapshot sent before, so no comparator sits behind the crossing.
  assign status_events[0] = status_iteration_jobs != status_send_q.iteration_jobs;
  assign status_events[1] = status_projection_jobs != status_send_q.projection_jobs;
  assign status_events[2] = status_cov_frame_errors != status_send_q.cov_frame_errors || status_wgt_frame_errors != status_send_q.wgt_frame_errors;
  assign status_events[3] = status_coef_saturations != status_send_q.coef_saturations;

  // The held snapshot is reset only while the ring is in reset, never by the core's own reset,
  // so it cannot change under a capture that a core reset has cut short.
  always_ff @(posedge core_clk) begin
    if (ring_reset_in_core) begin
      status_send_q <= '0;
    end else if (status_load) begin
      status_send_q.events <= status_events_valid_q ? status_events : 4'b0;
      status_send_q.coef_saturations <= status_coef_saturations;
      status_send_q.wgt_frame_errors <= status_wgt_frame_errors;
      status_send_q.cov_frame_errors <= status_cov_frame_errors;
      status_send_q.projection_jobs <= status_projection_jobs;
      status_send_q.iteration_jobs <= status_iteration_jobs;
      status_send_q.busy <= status_busy;
      status_send_q.weak_flags <= status_weak_flags;
      status_send_q.zero_flags <= status_zero_flags;
      status_send_q.valid_mask <= status_valid_mask;
    end
  end

  // The first snapshot after either reset carries no events, as the one before it was never delivered.
  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      status_events_valid_q <= 1'b0;
      status_loaded_q <= 1'b0;
      status_request_q <= 1'b0;
    end else begin
      if (status_load)
        status_events_valid_q <= 1'b1;
      status_loaded_q <= status_load;
      if (status_loaded_q)
        status_request_q <= 1'b1;
      else if (status_acknowledge_in_core)
        status_request_q <= 1'b0;
    end
  end

  // STATUS HANDSHAKE, RING SIDE
  cnb_sync u_status_request_sync (
    .clk (ring_clk),
    .d   (status_request_q),
    .q   (status_request_in_ring)
  );

  assign status_capture = status_request_in_ring & ~status_acknowledge_q & ~ring_clear;

  always_ff @(posedge ring_clk) begin
    if (ring_clear)
      status_acknowledge_q <= 1'b0;
    else
      status_acknowledge_q <= status_request_in_ring;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_clear) begin
      status_copy_q <= '0;
      status_captured_q <= 1'b0;
    end else begin
      status_captured_q <= status_capture;
      if (status_capture)
        status_copy_q <= status_send_q;
    end
  end

endmodule
