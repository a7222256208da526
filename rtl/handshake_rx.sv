// Receiving side of a four-phase request and acknowledge handshake
module handshake_rx (
  input  logic clk,
  input  logic rst_n,
  input  logic req,
  input  logic accept,
  output logic ack,
  output logic take
);

  logic req_sync;

  sync_bits #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  assign take = req_sync & !ack & accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req_sync & (ack | accept);
    end
  end

endmodule
