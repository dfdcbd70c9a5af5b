// Sample window and lane selectors

module tr_sample_window #(
  parameter int TAPS = 3
) (
  input  logic                      clk,
  input  logic [95:0]               adc_data,
  input  logic [9:0][4:0]           start_in,
  output logic [9:0][6*TAPS-1:0]    taps_out
);

  localparam int HALF = (TAPS + 1) / 2;

  // Lowest start that lane k can reach
  function automatic int first_start(int k);
    return (155 * k) / 100;
  endfunction

  // Highest start that a valid strobe of lane k can reach
  function automatic int last_start(int k);
    int start;
    start = 17 - HALF + (330 * (k + 2) + 125) / 200;
    if (start > 33 - HALF) begin
      start = 33 - HALF;
    end
    if (start > 48 - TAPS) begin
      start = 48 - TAPS;
    end
    return start;
  endfunction

  logic [95:0]          port_a;
  logic [95:0]          word_2;
  logic [95:0]          word_1;
  logic [95:0]          word_0;
  logic [287:0]         window;
  logic [9:0][4:0]      start_p2;

  // Port register and window shift
  always_ff @(posedge clk) begin
    port_a <= adc_data;
    word_2 <= port_a;
    word_1 <= word_2;
    word_0 <= word_1;
  end

  assign window = {word_2, word_1, word_0};

  // Select index registers
  always_ff @(posedge clk) begin
    start_p2 <= start_in;
  end

  // Select taps per lane
  for (genvar k = 0; k < 10; k++) begin : g_select
    localparam int FIRST = first_start(k);
    localparam int LAST = last_start(k);

    logic [6*TAPS-1:0] taps_selected;

    always_comb begin
      taps_selected = '0;
      for (int s = FIRST; s <= LAST; s++) begin
        taps_selected = taps_selected | (window[6*s +: 6*TAPS] & {6*TAPS{start_p2[k] == 5'(s)}});
      end
    end

    always_ff @(posedge clk) begin
      taps_out[k] <= taps_selected;
    end
  end

endmodule
