// =============================================================================
// tile_sequencer.sv : product step schedule, selects, banks and stalls
// =============================================================================

module tile_sequencer (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             header_write,
  input  logic [9:0]       site_scale,
  input  logic [23:0]      site_number,
  input  logic [2:0]       site_write,
  input  logic [8:0]       clover_write,
  input  logic [1:0][2:0]  link_write,
  input  logic             release_valid,
  input  logic             release_bank,
  output logic             issue,
  output logic             header_open,
  output logic [1:0]       buffer_release,
  output logic [5:0]       select_site,
  output logic [5:0]       select_half,
  output logic [5:0]       select_diagonal,
  output logic [14:0]      select_upper,
  output logic [17:0]      select_link,
  output logic             conjugate,
  output logic             operand_valid,
  output logic [3:0]       target_enable,
  output logic [3:0]       target_lane,
  output logic [3:0]       target_cross,
  output logic [3:0]       target_negate_real,
  output logic [3:0]       target_negate_imag,
  output logic [2:0]       target_color,
  output logic             target_bank,
  output logic             target_last,
  output logic [1:0][9:0]  bank_scale,
  output logic [1:0][23:0] bank_number
);

  // ---------------------------------------------------------------------------
  // Step decode
  // ---------------------------------------------------------------------------
  // Fields of a decoded step, in order from the least significant bit
  localparam int F_SITE     = 0;
  localparam int F_HALF     = 6;
  localparam int F_DIAGONAL = 12;
  localparam int F_UPPER    = 18;
  localparam int F_LINK     = 33;
  localparam int F_CONJ     = 51;
  localparam int F_CLOVER   = 52;
  localparam int F_NEED     = 53;
  localparam int F_FIRST    = 57;
  localparam int F_BUFFER   = 58;
  localparam int F_DIRLAST  = 59;
  localparam int F_OPEN     = 60;
  localparam int F_LAST     = 61;
  localparam int F_ENABLE   = 62;
  localparam int F_LANE     = 66;
  localparam int F_CROSS    = 70;
  localparam int F_NEGRE    = 74;
  localparam int F_NEGIM    = 78;
  localparam int F_COLOR    = 82;
  localparam int WIDTH      = 85;

  // Site and clover beats written before each clover row may start
  function automatic logic [3:0] row_need(input int row);
    case (row)
      0:       return 4'd6;
      1:       return 4'd8;
      2:       return 4'd10;
      3:       return 4'd11;
      default: return 4'd12;
    endcase
  endfunction

  // Factor codes {cross, negate real, negate imaginary}
  localparam logic [2:0] PLUS_ONE   = 3'b000;
  localparam logic [2:0] MINUS_ONE  = 3'b011;
  localparam logic [2:0] PLUS_I     = 3'b110;
  localparam logic [2:0] MINUS_I    = 3'b101;

  function automatic logic [2:0] opposite(input logic [2:0] factor);
    return {factor[2], ~factor[1], ~factor[0]};
  endfunction

  function automatic logic [WIDTH-1:0] decode(input logic [6:0] step);
    logic [WIDTH-1:0] word;
    int               row;
    int               column;
    int               upper;
    int               direction;
    int               i;
    int               j;
    int               lower_spin [2];
    logic [2:0]       lower_factor [2];
    logic [2:0]       forward_factor [2];

    word = '0;
    if (step < 7'd36) begin
      row    = int'(step) / 6;
      column = int'(step) % 6;
      word[F_SITE + 3*(column/3) + column%3] = 1'b1;
      if (column == row) begin
        word[F_DIAGONAL + row] = 1'b1;
      end else begin
        upper = 0;
        for (int r = 0; r < 6; r++) begin
          for (int c = r + 1; c < 6; c++) begin
            if ((r == row && c == column) || (r == column && c == row)) begin
              word[F_UPPER + upper] = 1'b1;
            end
            upper = upper + 1;
          end
        end
        word[F_CONJ] = (column < row);
      end
      word[F_CLOVER]         = 1'b1;
      word[F_NEED +: 4]      = row_need(row);
      word[F_FIRST]          = (step == 7'd0);
      word[F_COLOR + row%3]  = 1'b1;
      // lane 0 to spin row/3, lane 1 to spin 2 + row/3
      word[F_ENABLE + row/3]     = 1'b1;
      word[F_ENABLE + 2 + row/3] = 1'b1;
      word[F_LANE + 2 + row/3]   = 1'b1;
    end else begin
      direction = (int'(step) - 36) / 9;
      i         = ((int'(step) - 36) % 9) / 3;
      j         = (int'(step) - 36) % 3;
      word[F_HALF + 3*(direction%2) + j] = 1'b1;
      if (direction % 2 == 0) begin
        word[F_LINK + 3*i + j] = 1'b1;
      end else begin
        word[F_LINK + 9 + 3*j + i] = 1'b1;
        word[F_CONJ] = 1'b1;
      end
      word[F_BUFFER]        = direction[0];
      word[F_DIRLAST]       = (i == 2 && j == 2);
      word[F_OPEN]          = (step == 7'd99);
      word[F_LAST]          = (step == 7'd107);
      word[F_COLOR + i]     = 1'b1;

      // Lower targets and factors for s = +1, lanes 0 and 1
      case (direction / 2)
        0: begin
          lower_spin[0] = 3; forward_factor[0] = PLUS_I;
          lower_spin[1] = 2; forward_factor[1] = PLUS_I;
        end
        1: begin
          lower_spin[0] = 3; forward_factor[0] = PLUS_ONE;
          lower_spin[1] = 2; forward_factor[1] = MINUS_ONE;
        end
        2: begin
          lower_spin[0] = 2; forward_factor[0] = PLUS_I;
          lower_spin[1] = 3; forward_factor[1] = MINUS_I;
        end
        default: begin
          lower_spin[0] = 2; forward_factor[0] = MINUS_ONE;
          lower_spin[1] = 3; forward_factor[1] = MINUS_ONE;
        end
      endcase
      for (int lane = 0; lane < 2; lane++) begin
        lower_factor[lane] = (direction % 2 == 0) ? forward_factor[lane]
                                                  : opposite(forward_factor[lane]);
        word[F_ENABLE + lower_spin[lane]] = 1'b1;
        word[F_LANE   + lower_spin[lane]] = (lane == 1);
        word[F_CROSS  + lower_spin[lane]] = lower_factor[lane][2];
        word[F_NEGRE  + lower_spin[lane]] = lower_factor[lane][1];
        word[F_NEGIM  + lower_spin[lane]] = lower_factor[lane][0];
      end
      // upper targets: lane 0 to spin 0, lane 1 to spin 1, factor +1
      word[F_ENABLE + 0] = 1'b1;
      word[F_ENABLE + 1] = 1'b1;
      word[F_LANE + 1]   = 1'b1;
    end
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // Step state, on the issue clock
  // ---------------------------------------------------------------------------
  logic [6:0]       step;
  logic [WIDTH-1:0] decoded;
  logic [6:0]       next_step;
  logic             issue_clk;

  assign next_step = (step == 7'd107) ? 7'd0 : step + 7'd1;

  lib_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .clear       (reset),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (reset) begin
      step    <= '0;
      decoded <= decode(7'd0);
    end else begin
      step    <= next_step;
      decoded <= decode(next_step);
    end
  end

  assign select_site     = decoded[F_SITE +: 6];
  assign select_half     = decoded[F_HALF +: 6];
  assign select_diagonal = decoded[F_DIAGONAL +: 6];
  assign select_upper    = decoded[F_UPPER +: 15];
  assign select_link     = decoded[F_LINK +: 18];
  assign conjugate       = decoded[F_CONJ];

  // ---------------------------------------------------------------------------
  // Beat availability and banks
  // ---------------------------------------------------------------------------
  logic       header_pending;
  logic [3:0] local_count;
  logic [1:0] filled;
  logic [1:0] bank_free;
  logic       bank;
  logic       first_ready;

  assign first_ready = !decoded[F_FIRST] || (header_pending && bank_free[bank]);

  always_comb begin
    if (decoded[F_CLOVER]) begin
      issue = first_ready && (local_count >= decoded[F_NEED +: 4]);
    end else begin
      issue = filled[decoded[F_BUFFER]];
    end
  end

  assign header_open       = issue && decoded[F_OPEN];
  assign buffer_release[0] = issue && decoded[F_DIRLAST] && !decoded[F_BUFFER];
  assign buffer_release[1] = issue && decoded[F_DIRLAST] && decoded[F_BUFFER];

  always_ff @(posedge clk) begin
    if (reset) begin
      header_pending <= 1'b0;
      local_count    <= '0;
      filled         <= '0;
      bank_free      <= '1;
      bank           <= 1'b0;
    end else begin
      header_pending <= (header_pending && !(issue && decoded[F_FIRST])) || header_write;
      if (header_write) begin
        local_count <= '0;
      end else if ((|site_write) || (|clover_write)) begin
        local_count <= local_count + 4'd1;
      end
      for (int k = 0; k < 2; k++) begin
        filled[k] <= (filled[k] && !buffer_release[k]) || link_write[k][2];
        bank_free[k] <= (bank_free[k] && !(issue && decoded[F_FIRST] && (bank == k[0])))
                     || (release_valid && (release_bank == k[0]));
      end
      if (issue && decoded[F_LAST]) begin
        bank <= !bank;
      end
    end
  end

  // The site's scale and number move to its bank at its first step
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (issue && decoded[F_FIRST] && (bank == k[0])) begin
        bank_scale[k]  <= site_scale;
        bank_number[k] <= site_number;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulate control of the issued step
  // ---------------------------------------------------------------------------
  localparam int CONTROL = F_COLOR + 3 - F_ENABLE;

  logic [CONTROL-1:0] issued;
  logic               issued_last;
  logic               issued_bank;

  always_ff @(posedge issue_clk) begin
    issued      <= decoded[F_ENABLE +: CONTROL];
    issued_last <= decoded[F_LAST];
    issued_bank <= bank;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= issue;
    end
  end

  assign target_enable      = issued[F_ENABLE - F_ENABLE +: 4];
  assign target_lane        = issued[F_LANE - F_ENABLE +: 4];
  assign target_cross       = issued[F_CROSS - F_ENABLE +: 4];
  assign target_negate_real = issued[F_NEGRE - F_ENABLE +: 4];
  assign target_negate_imag = issued[F_NEGIM - F_ENABLE +: 4];
  assign target_color       = issued[F_COLOR - F_ENABLE +: 3];
  assign target_bank        = issued_bank;
  assign target_last        = issued_last;

endmodule
