// =============================================================================
// dsl_command.sv : four-entry command queue
// =============================================================================

module dsl_command (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        enable,
  input  logic        config_take_next,
  input  logic        config_take,
  input  logic        cmd_valid,
  input  logic [65:0] cmd_data,
  output logic        cmd_ready,
  output logic        queue_valid,
  output logic [65:0] queue_data,
  input  logic        queue_pop,
  output logic        queue_full,
  input  logic        scan_en
);

  logic [65:0] entry [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic        ready_q;
  logic        push;

  assign push       = cmd_valid & ready_q;
  assign count_next = count + 3'(push) - 3'(queue_pop);

  // pointers and ready
  // cmd_ready is registered and drops in the cycle of a configuration take
  // and the cycle after it, so a take never meets an accepted command.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      ready_q       <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (queue_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count   <= count_next;
      ready_q <= (count_next != 3'd4) & enable & !config_take_next & !config_take;
    end
  end

  // storage, one gate an entry, gated clocks kept by name for the clock tree
  for (genvar i = 0; i < 4; i++) begin : gen_entry
    (* keep *) logic entry_gated_clk;

    lib_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (push & (write_pointer == 2'(i))),
      .test_enable (scan_en),
      .clear       (1'b0),
      .gated_clk   (entry_gated_clk)
    );

    logic [65:0] stored;

    always_ff @(posedge entry_gated_clk) begin
      stored <= cmd_data;
    end

    assign entry[i] = stored;
  end

  assign cmd_ready   = ready_q;
  assign queue_valid = (count != 3'd0);
  assign queue_data  = entry[read_pointer];
  assign queue_full  = (count == 3'd4);

endmodule
