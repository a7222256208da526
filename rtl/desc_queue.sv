// Four-entry descriptor queue of the ring domain
module desc_queue #(
  parameter int WIDTH = 146
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic [2:0]       level,
  output logic             full,
  output logic             empty
);

  logic [1:0]       write_ptr;
  logic [1:0]       read_ptr;
  logic [WIDTH-1:0] entries [4];

  // Pointers and level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      level <= 3'd0;
    end else begin
      write_ptr <= write_ptr + 2'(push);
      read_ptr <= read_ptr + 2'(pop);
      level <= level + 3'(push) - 3'(pop);
    end
  end

  assign full = level[2];
  assign empty = (level == 3'd0);

  // Entries
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((push & (write_ptr == 2'(i))) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign entries[i] = entry;
  end

  assign head = entries[read_ptr];

  no_push_when_full: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> !full);
  no_pop_when_empty: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> !empty);
  level_at_most_four: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) level <= 3'd4);

endmodule
