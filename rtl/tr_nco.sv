// Strobe NCO

module tr_nco #(
  parameter int TAPS = 3,
  parameter logic [7:0] PITCH_TOP = 8'h06
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [15:0]      pitch_low,
  input  logic [15:0]      step,
  input  logic [20:0]      shift,
  input  logic [2:0]       count_shift,
  input  logic             profile,
  input  logic             mark_valid,
  output logic [23:0]      pointer,
  output logic [9:0][15:0] lane_position,
  output logic [9:0]       lane_strobe,
  output logic [2:0]       strobe_count,
  output logic             drop
);

  localparam int CANDIDATES = 13;
  localparam int FIRST_LOOP = 8;
  localparam logic [23:0] WINDOW_OFFSET = 24'h400000;
  // Drop below the lowest pointer whose lowest tap, with dp and the most negative Q offset, stays in W0
  localparam int HALF = (TAPS + 1) / 2;
  localparam logic [23:0] DROP_MARGIN = 24'((17 - HALF) * 24'h040000 - 24'h028000);

  // Range of the precomputed sums
  // The pitch's top byte is fixed and the step is a 16-bit signed value, so every sum below spans a known interval. Its bits above the highest bit that differs across the interval never change and are not registered.
  localparam longint PITCH_LOWEST = longint'(PITCH_TOP) << 16;
  localparam longint PITCH_HIGHEST = PITCH_LOWEST + 65535;
  localparam longint STEP_LOWEST = -32768;
  localparam longint STEP_HIGHEST = 32767;
  localparam longint SHIFT_LOWEST = -1048576;

  logic [23:0]                 pitch;
  logic [CANDIDATES-1:0][23:0] candidate;
  logic [23:0]                 drop_candidate;
  logic [23:0]                 step_extended;
  logic [23:0]                 shift_extended;
  logic [23:0]                 move_extended;
  logic [23:0]                 pointer_loop_n;
  logic [CANDIDATES-1:0][23:0] sum;
  logic [23:0]                 drop_sum;
  logic                        drop_negative;
  logic                        stop_8;
  logic                        stop_9;
  logic                        keep_10;
  logic                        drop_event;
  logic [2:0]                  count_shift_held;
  logic [3:0]                  first_idle;
  logic [CANDIDATES-1:FIRST_LOOP][2:0]  count_after;
  logic [CANDIDATES-1:FIRST_LOOP][26:0] choice;
  logic [3:0][26:0]            leaf;
  logic [23:0]                 pointer_next;
  logic [2:0]                  count_next;
  logic [2:0]                  count;

  function automatic int varying_bits(input longint lowest, input longint highest);
    longint difference;
    int width;
    if ((lowest >>> 24) != (highest >>> 24)) begin
      return 24;
    end
    difference = (lowest ^ highest) & longint'(24'hFFFFFF);
    width = 0;
    while (difference != 0) begin
      difference = difference >> 1;
      width++;
    end
    return width;
  endfunction

  function automatic logic [23:0] fixed_bits(input longint lowest, input int width);
    return 24'(lowest) & ~24'((longint'(1) << width) - 1);
  endfunction

  // Reduce a count sum modulo 5
  // Every sum that the selection can take stays below 20 (count and count shift at most 4 each, at most 11 strobes), so two steps cover it.
  function automatic logic [2:0] modulo5(input logic [4:0] value);
    logic [4:0] rest;
    rest = value;
    if (rest >= 5'd10) begin
      rest = rest - 5'd10;
    end
    if (rest >= 5'd5) begin
      rest = rest - 5'd5;
    end
    return rest[2:0];
  endfunction

  // Merge dp and the partner shift
  // The shift is nonzero only in the one shift step of a wake, where no error is valid and dp is 0, so an OR takes the
  // place of a third adder operand on the path from the integrator into the candidates.
  assign pitch = {PITCH_TOP, pitch_low};
  assign step_extended = {{8{step[15]}}, step};
  assign shift_extended = {{3{shift[20]}}, shift};
  assign move_extended = step_extended | shift_extended;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (step == '0 || shift == '0) else $error("tr_nco: dp and partner shift in the same step");
    end
  end

  // Precompute candidates and thresholds
  for (genvar k = 0; k < CANDIDATES; k++) begin : g_candidate
    localparam longint LOWEST = k * PITCH_LOWEST + SHIFT_LOWEST - longint'(WINDOW_OFFSET);
    localparam int WIDTH = varying_bits(LOWEST, k * PITCH_HIGHEST + STEP_HIGHEST - longint'(WINDOW_OFFSET));
    logic [WIDTH-1:0] varying;

    always_ff @(posedge clk) begin
      varying <= WIDTH'(24'(k) * pitch + move_extended - WINDOW_OFFSET);
    end

    assign candidate[k] = fixed_bits(LOWEST, WIDTH) | 24'(varying);
  end

  // Drop candidate
  localparam longint DROP_LOWEST = 10 * PITCH_LOWEST + STEP_LOWEST - longint'(WINDOW_OFFSET) + longint'(DROP_MARGIN);
  localparam int DROP_WIDTH = varying_bits(DROP_LOWEST,
    10 * PITCH_HIGHEST + STEP_HIGHEST - longint'(WINDOW_OFFSET) + longint'(DROP_MARGIN));
  logic [DROP_WIDTH-1:0] drop_varying;

  always_ff @(posedge clk) begin
    drop_varying <= DROP_WIDTH'(24'(10) * pitch + step_extended - WINDOW_OFFSET + DROP_MARGIN);
    count_shift_held <= count_shift;
  end

  assign drop_candidate = fixed_bits(DROP_LOWEST, DROP_WIDTH) | 24'(drop_varying);

  // Form candidate pointers
  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      sum[k] = ((k < FIRST_LOOP) ? pointer : ~pointer_loop_n) + candidate[k];
    end
  end

  assign drop_sum = ~pointer_loop_n + drop_candidate;
  assign drop_negative = signed'(drop_sum) < 0;

  // Find the first strobe past W1
  // A step whose set is not valid renormalizes instead of dropping, so p is back in [0, s) before any burst starts.
  assign stop_8 = !sum[8][23];
  assign stop_9 = !profile && !sum[9][23];
  assign keep_10 = mark_valid ? !drop_negative : !sum[10][23];
  assign drop_event = !stop_8 && !stop_9 && mark_valid && drop_negative;

  // Pair each candidate with its count
  always_comb begin
    for (int k = FIRST_LOOP; k < CANDIDATES; k++) begin
      count_after[k] = modulo5(5'(count) + 5'(count_shift_held) + (profile ? 5'(k / 2) : 5'(k)));
      choice[k] = {count_after[k], sum[k]};
    end
  end

  // Order the leaves
  always_comb begin
    leaf[0] = choice[8];
    leaf[1] = choice[9];
    leaf[2] = choice[10];
    leaf[3] = profile ? choice[12] : choice[11];
  end

  // Select the next pointer and count
  always_comb begin
    if (stop_8) begin
      {count_next, pointer_next} = leaf[0];
    end else if (stop_9) begin
      {count_next, pointer_next} = leaf[1];
    end else if (keep_10) begin
      {count_next, pointer_next} = leaf[2];
    end else begin
      {count_next, pointer_next} = leaf[3];
    end
  end

  // Register pointer and count
  // Keep a second, inverted copy of p for the recurrence so that synthesis does not merge it with the output copy.
  // The copy carries only the loop's adders, which cuts the fanout on the critical path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_loop_n <= '1;
      pointer <= '0;
      count <= '0;
      drop <= 1'b0;
    end else begin
      pointer_loop_n <= ~pointer_next;
      pointer <= pointer_next;
      count <= count_next;
      drop <= drop_event;
    end
  end

  // Check that K is at least 8
  // Selection starts at lane 8 because h stays within 1.55 to 1.65, p below 3.3 and dp within 1/8, so c_7 < 0 always.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (sum[7][23]) else $error("tr_nco: c_7 is not negative");
    end
  end

  // Mark the lanes below K
  always_comb begin
    if (stop_8) begin
      first_idle = 4'd8;
    end else if (stop_9) begin
      first_idle = 4'd9;
    end else begin
      first_idle = 4'd10;
    end
  end

  // Hand the strobe set to the phase generator
  always_comb begin
    for (int k = 0; k < 10; k++) begin
      lane_strobe[k] = mark_valid && (!profile || k % 2 == 0) && 4'(k) < first_idle;
      lane_position[k] = sum[k][23:8];
    end
  end

  assign strobe_count = count;

endmodule
