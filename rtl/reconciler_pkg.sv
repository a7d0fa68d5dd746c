// Shared sizes of the reconciler
package reconciler_pkg;

  localparam int DOMAINS_MAX = 16;
  localparam int LANES = 4;
  localparam int BANKS = 8;
  localparam int PAIRS = 4;
  localparam int PORTS = 2;
  localparam int SLOTS = 16;
  localparam int GROUPS = 8;
  localparam int TIME_BITS = 48;

  // bank write queue entries per bank
  localparam int QUEUE_DEPTH = 4;

  // release read register to pair read register output, in core cycles
  localparam int READ_LATENCY = 2;

  // beats that one egress port holds between the pick and the fabric
  localparam int EGRESS_CAPACITY = 128;

endpackage
