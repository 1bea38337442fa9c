// =============================================================================
// tile_input.sv : input port register, beat counter, acceptance
// =============================================================================

module tile_input (
  input  logic         clk,
  input  logic         reset,
  input  logic         site_in_valid,
  input  logic [127:0] site_in_data,
  output logic         site_in_ready,
  input  logic         header_open,
  input  logic [1:0]   buffer_release,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic         beat_header,
  output logic         beat_site,
  output logic         beat_clover,
  output logic         beat_spinor,
  output logic         beat_link,
  output logic [3:0]   beat_index,
  output logic [2:0]   beat_direction,
  output logic [2:0]   next_direction
);

  // ---------------------------------------------------------------------------
  // Beat position
  // ---------------------------------------------------------------------------
  // phase: header, local beats (site spinor and clover), direction beats
  logic       in_header;
  logic       in_local;
  logic [3:0] local_count;
  logic [2:0] direction;
  logic [2:0] direction_beat;
  logic       open;
  logic [1:0] claimed;
  logic       accept;
  logic       first_of_direction;
  logic [1:0] released;

  assign next_direction     = direction;
  assign first_of_direction = !in_header && !in_local && (direction_beat == 3'd0);

  // site_in_ready is a flop, set from the state that the next edge leaves
  logic       ready;
  logic       next_header;
  logic       next_first;
  logic       next_parity;
  logic       next_open;
  logic [1:0] next_claimed;
  logic       next_ready;

  assign site_in_ready = ready;
  assign accept        = site_in_valid && ready;

  always_comb begin
    if (!accept) begin
      next_header = in_header;
      next_first  = first_of_direction;
      next_parity = direction[0];
    end else if (in_header) begin
      next_header = 1'b0;
      next_first  = 1'b0;
      next_parity = direction[0];
    end else if (in_local) begin
      next_header = 1'b0;
      next_first  = (local_count == 4'd11);
      next_parity = 1'b0;
    end else if (direction_beat == 3'd5) begin
      next_header = (direction == 3'd7);
      next_first  = (direction != 3'd7);
      next_parity = !direction[0];
    end else begin
      next_header = 1'b0;
      next_first  = 1'b0;
      next_parity = direction[0];
    end
    next_open = (open && !(accept && in_header)) || header_open;
    for (int k = 0; k < 2; k++) begin
      next_claimed[k] = (claimed[k] && !released[k])
                     || (accept && first_of_direction && (direction[0] == k[0]));
    end
    if (next_header) begin
      next_ready = next_open;
    end else if (next_first) begin
      next_ready = !next_claimed[next_parity];
    end else begin
      next_ready = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_header      <= 1'b1;
      in_local       <= 1'b0;
      local_count    <= '0;
      direction      <= '0;
      direction_beat <= '0;
    end else begin
      if (accept) begin
        if (in_header) begin
          in_header   <= 1'b0;
          in_local    <= 1'b1;
          local_count <= '0;
        end else if (in_local) begin
          if (local_count == 4'd11) begin
            in_local       <= 1'b0;
            direction      <= '0;
            direction_beat <= '0;
          end else begin
            local_count <= local_count + 4'd1;
          end
        end else if (direction_beat == 3'd5) begin
          direction_beat <= '0;
          direction      <= direction + 3'd1;
          if (direction == 3'd7) begin
            in_header <= 1'b1;
          end
        end else begin
          direction_beat <= direction_beat + 3'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Acceptance windows
  // ---------------------------------------------------------------------------
  // A direction buffer opens one cycle after its releasing step, the gap-free
  // schedule's spacing; the unpack and operand stages would allow one sooner
  always_ff @(posedge clk) begin
    if (reset) begin
      open     <= 1'b1;
      claimed  <= '0;
      released <= '0;
      ready    <= 1'b0;
    end else begin
      open     <= next_open;
      claimed  <= next_claimed;
      released <= buffer_release;
      ready    <= next_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------
  // Data and position load every cycle, beat_valid qualifies them
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    beat_data      <= site_in_data;
    beat_header    <= in_header;
    beat_site      <= in_local && (local_count < 4'd3);
    beat_clover    <= in_local && (local_count >= 4'd3);
    beat_spinor    <= !in_header && !in_local && (direction_beat < 3'd3);
    beat_link      <= !in_header && !in_local && (direction_beat >= 3'd3);
    beat_direction <= direction;
    if (in_local) begin
      beat_index <= (local_count < 4'd3) ? local_count : local_count - 4'd3;
    end else begin
      beat_index <= (direction_beat < 3'd3) ? {1'b0, direction_beat} : {1'b0, direction_beat - 3'd3};
    end
  end

endmodule
