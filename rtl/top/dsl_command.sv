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
  output logic        queue_full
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

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= cmd_data;
    end
  end

  assign cmd_ready   = ready_q;
  assign queue_valid = (count != 3'd0);
  assign queue_data  = entry[read_pointer];
  assign queue_full  = (count == 3'd4);

endmodule
