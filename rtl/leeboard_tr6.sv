// leeboard-TR timing recovery, six taps

module leeboard_tr6 #(
  parameter int TAPS = 6
) (
`include "tr_top_ports.svh"
);

`include "tr_top_body.svh"

endmodule
