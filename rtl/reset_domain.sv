// Reset sequence of one clock domain
module reset_domain #(
  parameter int NEIGHBOURS = 1
) (
  input  logic                  clk,
  input  logic                  pin_n,
  input  logic [NEIGHBOURS-1:0] closed,
  output logic                  busy,
  output logic                  active
);

  logic                  pin_synced_n;
  logic [NEIGHBOURS-1:0] closed_synced;

  sync_bits u_pin_sync (
    .clk (clk),
    .d   (pin_n),
    .q   (pin_synced_n)
  );

  sync_bits #(.WIDTH(NEIGHBOURS)) u_closed_sync (
    .clk (clk),
    .d   (closed),
    .q   (closed_synced)
  );

  // These flops take no reset. They settle from any start state while the
  // pin is held low, and the sequence never starts while a neighbour still
  // reports closed from the previous one.
  logic request;
  logic all_closed;
  logic none_closed;
  logic ending_q;

  assign request = !pin_synced_n;
  assign all_closed = &closed_synced;
  assign none_closed = !(|closed_synced);

  // Written so that a simulation from unknown state takes the branch that
  // raises busy, which hardware may also start from.
  always_ff @(posedge clk) begin
    if (ending_q) begin
      busy <= 1'b0;
    end else if (!request || !none_closed) begin
      busy <= busy;
    end else begin
      busy <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ending_q) begin
      active <= 1'b0;
    end else begin
      active <= busy && (active || all_closed);
    end
  end

  always_ff @(posedge clk) begin
    ending_q <= active && !ending_q && !request;
  end

  // Internal reset only behind closed neighbours
  assert property (@(posedge clk)
    !active |=> !active || $past(busy && all_closed));

endmodule
