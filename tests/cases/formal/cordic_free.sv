module cordic (input logic clk, input logic rst_n, input logic scan_en, input logic in_valid, input logic [15:0] in_i,
               input logic [15:0] in_q, output logic out_valid, output logic [15:0] out_phase);
  (* anyseq *) logic free_valid;
  (* anyseq *) logic [15:0] free_phase;
  assign out_valid = free_valid;
  assign out_phase = free_phase;
endmodule
