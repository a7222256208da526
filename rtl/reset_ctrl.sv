// The reset controller synchronizes each domain's reset pin in its own clock
// and runs the isolation handshake with the domain's neighbours: the domain
// raises busy, which closes its own ports and stops its sides of the
// crossings, each neighbour holds its side of the crossing in reset and
// reports closed, and only then does the domain's internal reset start.
// Toward a core reset, fab closes its ports and reports closed, but holds
// its side of the fabric crossing in reset only from the start of core's
// internal reset. After release, busy falls with the internal reset and the
// neighbours reopen once they see it low.
module reset_ctrl (
  input  logic clk_core,
  input  logic clk_fab,
  input  logic clk_smp,
  input  logic clk_ring,
  input  logic rst_core_n,
  input  logic rst_fab_n,
  input  logic rst_smp_n,
  input  logic rst_ring_n,
  input  logic scan_mode,

  output logic core_rst_n,
  output logic fab_rst_n,
  output logic smp_rst_n,
  output logic ring_rst_n,
  output logic core_smp_rst_n,
  output logic core_fab_rst_n,
  output logic core_ring_rst_n,
  output logic smp_core_rst_n,
  output logic fab_core_rst_n,
  output logic ring_core_rst_n,
  output logic core_closing,
  output logic fab_closing,
  output logic smp_closing
);

  logic core_busy;
  logic fab_busy;
  logic smp_busy;
  logic ring_busy;
  logic core_active;
  logic fab_active;
  logic smp_active;
  logic ring_active;

  // Closed reports toward each domain
  logic core_closed_smp_q;
  logic core_closed_fab_q;
  logic core_closed_ring_q;
  logic smp_closed_q;
  logic fab_closed_q;
  logic ring_closed_q;

  // Domain sequences
  reset_domain #(.NEIGHBOURS(3)) u_core (
    .clk    (clk_core),
    .pin_n  (rst_core_n),
    .closed ({ring_closed_q, fab_closed_q, smp_closed_q}),
    .busy   (core_busy),
    .active (core_active)
  );

  reset_domain u_fab (
    .clk    (clk_fab),
    .pin_n  (rst_fab_n),
    .closed (core_closed_fab_q),
    .busy   (fab_busy),
    .active (fab_active)
  );

  reset_domain u_smp (
    .clk    (clk_smp),
    .pin_n  (rst_smp_n),
    .closed (core_closed_smp_q),
    .busy   (smp_busy),
    .active (smp_active)
  );

  reset_domain u_ring (
    .clk    (clk_ring),
    .pin_n  (rst_ring_n),
    .closed (core_closed_ring_q),
    .busy   (ring_busy),
    .active (ring_active)
  );

  // Core side of the crossings
  logic smp_busy_core;
  logic fab_busy_core;
  logic ring_busy_core;

  sync_bits #(.WIDTH(3)) u_busy_core_sync (
    .clk (clk_core),
    .d   ({ring_busy, fab_busy, smp_busy}),
    .q   ({ring_busy_core, fab_busy_core, smp_busy_core})
  );

  always_ff @(posedge clk_core) begin
    core_closed_smp_q <= smp_busy_core;
    core_closed_fab_q <= fab_busy_core;
    core_closed_ring_q <= ring_busy_core;
  end

  // Neighbour sides of the crossings with core
  logic core_busy_smp;
  logic core_busy_fab;
  logic core_active_fab;
  logic core_busy_ring;

  sync_bits u_core_busy_smp_sync (
    .clk (clk_smp),
    .d   (core_busy),
    .q   (core_busy_smp)
  );

  // Active and busy fall on one fab edge, so fab's side leaves reset as its
  // port reopens.
  sync_bits #(.WIDTH(2)) u_core_busy_fab_sync (
    .clk (clk_fab),
    .d   ({core_active, core_busy}),
    .q   ({core_active_fab, core_busy_fab})
  );

  sync_bits u_core_busy_ring_sync (
    .clk (clk_ring),
    .d   (core_busy),
    .q   (core_busy_ring)
  );

  always_ff @(posedge clk_smp) begin
    smp_closed_q <= core_busy_smp;
  end

  always_ff @(posedge clk_fab) begin
    fab_closed_q <= core_busy_fab;
  end

  always_ff @(posedge clk_ring) begin
    ring_closed_q <= core_busy_ring;
  end

  // Outputs, held inactive in scan mode
  assign core_rst_n = scan_mode | !core_active;
  assign fab_rst_n = scan_mode | !fab_active;
  assign smp_rst_n = scan_mode | !smp_active;
  assign ring_rst_n = scan_mode | !ring_active;

  // A domain's sides of its crossings stop while it is busy, before any
  // neighbour resets its own side. The ring's handshakes need no stop: a
  // one-sided reset only lowers a request or an acknowledge, and neither side
  // acts on a falling level. Core's side toward fab runs on while core is
  // busy, since it carries out a context request already taken. Fab closes
  // its port when it sees core busy, and resets its side only once core's
  // internal reset has begun.
  assign core_closing = !scan_mode & core_busy;
  assign fab_closing = !scan_mode & (fab_busy | core_busy_fab);
  assign smp_closing = !scan_mode & smp_busy;

  assign core_smp_rst_n = scan_mode | !(core_active | smp_busy_core);
  assign core_fab_rst_n = scan_mode | !(core_active | fab_busy_core);
  assign core_ring_rst_n = scan_mode | !(core_active | ring_busy_core);
  assign smp_core_rst_n = scan_mode | !(smp_active | core_busy_smp);
  assign fab_core_rst_n = scan_mode | !(fab_active | core_active_fab);
  assign ring_core_rst_n = scan_mode | !(ring_active | core_busy_ring);

endmodule
