// =============================================================================
// dsl_ahb_regs.sv : AHB-Lite slave, register file and interrupt
// =============================================================================

module dsl_ahb_regs (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic [31:0] ahb_rdata,
  output logic        ahb_resp,
  output logic        irq,
  output logic        write_start,
  output logic [1:0]  write_select,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_pending,
  input  logic        write_done,
  input  logic        write_ok,
  input  logic        link_settling,
  input  logic        compute_in_reset,
  input  logic        copy_valid,
  input  logic        copy_enable,
  input  logic [15:0] copy_tile_mask,
  input  logic [31:0] copy_lattice,
  input  logic [2:0]  copy_credit_limit,
  input  logic        copy_busy,
  input  logic        copy_queue_full,
  input  logic [31:0] copy_issued,
  input  logic [31:0] copy_completed,
  input  logic [31:0] copy_saturated,
  input  logic        sweep_event,
  input  logic        sat_event,
  input  logic        scan_en
);

  // register offsets, in words
  localparam logic [9:0] WORD_ID         = 10'd0;
  localparam logic [9:0] WORD_CONTROL    = 10'd1;
  localparam logic [9:0] WORD_LATTICE    = 10'd2;
  localparam logic [9:0] WORD_CREDIT     = 10'd3;
  localparam logic [9:0] WORD_STATUS     = 10'd4;
  localparam logic [9:0] WORD_ISSUED     = 10'd5;
  localparam logic [9:0] WORD_COMPLETED  = 10'd6;
  localparam logic [9:0] WORD_SATURATED  = 10'd7;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'd8;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'd9;

  localparam logic [31:0] ID_VALUE = 32'h4E445333;

  // data phase states
  localparam logic [2:0] PHASE_IDLE   = 3'd0;
  localparam logic [2:0] PHASE_LAUNCH = 3'd1;
  localparam logic [2:0] PHASE_ANSWER = 3'd2;
  localparam logic [2:0] PHASE_READ   = 3'd3;
  localparam logic [2:0] PHASE_ERROR  = 3'd4;

  // ===========================================================================
  // Address phase
  // ===========================================================================

  logic       access;
  logic [9:0] access_word;
  logic       access_config;
  logic       access_copy;
  logic [3:0] access_strobe;

  assign access      = ahb_sel & ahb_trans[1] & ahb_ready;
  assign access_word = ahb_addr[11:2];

  assign access_config = (access_word == WORD_CONTROL)
                       | (access_word == WORD_LATTICE)
                       | (access_word == WORD_CREDIT);
  assign access_copy   = access_config
                       | (access_word == WORD_STATUS)
                       | (access_word == WORD_ISSUED)
                       | (access_word == WORD_COMPLETED)
                       | (access_word == WORD_SATURATED);

  always_comb begin
    case (ahb_size)
      3'd0:    access_strobe = 4'b0001 << ahb_addr[1:0];
      3'd1:    access_strobe = ahb_addr[1] ? 4'b1100 : 4'b0011;
      default: access_strobe = 4'b1111;
    endcase
  end

  // ===========================================================================
  // Data phase
  // ===========================================================================

  logic [2:0] phase;
  logic       data_valid;
  logic       data_write;
  logic [9:0] data_word;
  logic [3:0] data_strobe;
  logic       ready_q;
  logic       resp_q;
  logic       data_done;
  logic       phase_idle;
  logic       data_take;

  // a data phase ends in every cycle with ahb_readyout at 1
  assign data_done = data_valid & ready_q;

  assign write_start  = (phase == PHASE_LAUNCH) & !compute_in_reset & !link_settling;
  assign write_select = data_word[1:0];
  assign write_data   = ahb_wdata;
  assign write_strobe = data_strobe;

  // access taken, as in the default branch below
  assign phase_idle = (phase == PHASE_IDLE) | (phase > PHASE_ERROR);
  assign data_take  = phase_idle & access;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      phase       <= PHASE_IDLE;
      data_valid  <= 1'b0;
      ready_q     <= 1'b1;
      resp_q      <= 1'b0;
    end else begin
      case (phase)
        PHASE_LAUNCH: begin
          if (compute_in_reset) begin
            phase  <= PHASE_ERROR;
            resp_q <= 1'b1;
          end else if (!link_settling) begin
            phase <= PHASE_ANSWER;
          end
        end
        PHASE_ANSWER: begin
          if (write_done) begin
            if (write_ok) begin
              phase   <= PHASE_IDLE;
              ready_q <= 1'b1;
            end else begin
              phase  <= PHASE_ERROR;
              resp_q <= 1'b1;
            end
          end
        end
        PHASE_READ: begin
          if (copy_valid) begin
            phase   <= PHASE_IDLE;
            ready_q <= 1'b1;
          end
        end
        PHASE_ERROR: begin
          // second cycle of the two-cycle error response
          phase   <= PHASE_IDLE;
          ready_q <= 1'b1;
        end
        default: begin
          resp_q <= 1'b0;
          if (access) begin
            data_valid <= 1'b1;
            if (ahb_write && access_config) begin
              phase   <= PHASE_LAUNCH;
              ready_q <= 1'b0;
            end else if (!ahb_write && access_copy && !copy_valid) begin
              phase   <= PHASE_READ;
              ready_q <= 1'b0;
            end else begin
              ready_q <= 1'b1;
            end
          end else begin
            data_valid <= 1'b0;
            ready_q    <= 1'b1;
          end
        end
      endcase
    end
  end

  // access data, gated clock kept by name for the clock tree
  (* keep *) logic data_gated_clk;

  lib_clock_gate u_gate_data (
    .clk         (fabric_clk),
    .enable      (data_take),
    .test_enable (scan_en),
    .clear       (!fabric_rst_n),
    .gated_clk   (data_gated_clk)
  );

  always_ff @(posedge data_gated_clk) begin
    if (!fabric_rst_n) begin
      data_write  <= 1'b0;
      data_word   <= 10'd0;
      data_strobe <= 4'd0;
    end else begin
      data_write  <= ahb_write;
      data_word   <= access_word;
      data_strobe <= access_strobe;
    end
  end

  // ===========================================================================
  // Interrupt registers
  // ===========================================================================

  logic irq_enable;
  logic irq_status;
  logic irq_write_enable;
  logic irq_write_status;

  assign irq_write_enable = data_done & data_write & (data_word == WORD_IRQ_ENABLE) & data_strobe[0];
  assign irq_write_status = data_done & data_write & (data_word == WORD_IRQ_STATUS) & data_strobe[0];

  // saturation, bit 1 of both registers
  logic irq_enable_sat;
  logic irq_status_sat;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      irq_enable_sat <= 1'b0;
      irq_status_sat <= 1'b0;
    end else begin
      if (irq_write_enable) begin
        irq_enable_sat <= ahb_wdata[1];
      end
      if (sat_event) begin
        irq_status_sat <= 1'b1;
      end else if (irq_write_status && ahb_wdata[1]) begin
        irq_status_sat <= 1'b0;
      end
    end
  end

  // a sweep-done event wins over a clearing write in the same cycle
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      irq_enable <= 1'b0;
      irq_status <= 1'b0;
    end else begin
      if (irq_write_enable) begin
        irq_enable <= ahb_wdata[0];
      end
      if (sweep_event) begin
        irq_status <= 1'b1;
      end else if (irq_write_status && ahb_wdata[0]) begin
        irq_status <= 1'b0;
      end
    end
  end

  assign irq = (irq_status & irq_enable) | (irq_status_sat & irq_enable_sat);

  // ===========================================================================
  // Read data
  // ===========================================================================

  logic [31:0] read_value;

  always_comb begin
    case (data_word)
      WORD_ID:         read_value = ID_VALUE;
      WORD_CONTROL:    read_value = {copy_tile_mask, 15'd0, copy_enable};
      WORD_LATTICE:    read_value = copy_lattice;
      WORD_CREDIT:     read_value = {29'd0, copy_credit_limit};
      WORD_STATUS:     read_value = {29'd0, write_pending, copy_queue_full, copy_busy};
      WORD_ISSUED:     read_value = copy_issued;
      WORD_COMPLETED:  read_value = copy_completed;
      WORD_SATURATED:  read_value = copy_saturated;
      WORD_IRQ_ENABLE: read_value = {30'd0, irq_enable_sat, irq_enable};
      WORD_IRQ_STATUS: read_value = {30'd0, irq_status_sat, irq_status};
      default:         read_value = 32'd0;
    endcase
  end

  assign ahb_rdata    = (data_done & !data_write) ? read_value : 32'd0;
  assign ahb_readyout = ready_q;
  assign ahb_resp     = resp_q;

endmodule
