// Sending side of a four-phase request and acknowledge handshake
module handshake_tx (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic ack,
  output logic req,
  output logic idle,
  output logic done
);

  logic ack_sync;
  logic armed;

  sync_bits #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_sync)
  );

  // The request rises one cycle after start, when the caller loads the
  // data, so the data have a whole cycle to settle before the far side can
  // see the request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      req <= 1'b0;
    end else begin
      armed <= start;
      req <= armed | (req & !ack_sync);
    end
  end

  assign idle = !armed & !req & !ack_sync;
  assign done = req & ack_sync;

  start_when_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) start |-> idle);

endmodule
