// leeboard-TR timing recovery

module leeboard_tr #(
  parameter int TAPS = 3
) (
`include "tr_top_ports.svh"
);

`include "tr_top_body.svh"

endmodule
