// APB register file and coefficient loader

module tr_apb_regs #(
  parameter int TAPS = 3,
  parameter logic [7:0] PITCH_TOP = 8'h06
) (
  input  logic                        pclk,
  input  logic                        presetn,
  input  logic                        rst_dsp_n,
  input  logic                        clk,
  input  logic                        clk_loader,
  input  logic                        rst_n,
  input  logic                        apb_psel,
  input  logic                        apb_penable,
  input  logic                        apb_pwrite,
  input  logic [11:2]                 apb_paddr,
  input  logic [31:0]                 apb_pwdata,
  input  logic [3:0]                  apb_pstrb,
  output logic [31:0]                 apb_prdata,
  output logic                        apb_pready,
  output logic                        apb_pslverr,
  input  logic [1:0]                  state,
  input  logic                        profile,
  input  logic                        accept,
  input  logic                        table_miss,
  input  logic                        drop,
  input  logic [23:0]                 pointer,
  input  logic [15:0]                 pitch_low,
  input  logic [19:0][8*TAPS-1:0]     coef_read_data,
  output logic                        control_profile,
  output logic                        partner_enable,
  output logic [9:0]                  q_offset,
  output logic [1:0][4:0]             gain_proportional,
  output logic [1:0][4:0]             gain_integral,
  output logic                        pitch_load,
  output logic [23:0]                 pitch_value,
  output logic [1:0]                  table_complete,
  output logic                        loader_busy,
  output logic [9:0]                  loader_lanes,
  output logic                        loader_clock,
  output logic [19:0]                 coef_load_enable,
  output logic                        coef_load_write,
  output logic [7:0]                  coef_load_address,
  output logic [8*TAPS-1:0]           coef_load_data
);

  localparam logic [1:0][4:0] KP_DEFAULT = {5'd3, 5'd5};
  localparam logic [1:0][4:0] KI_DEFAULT = {5'd7, 5'd6};

  localparam logic [31:0] ID_VALUE = 32'h5452_0001;
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS = 10'h001;
  localparam logic [9:0] ADDRESS_EVENTS = 10'h002;
  localparam logic [9:0] ADDRESS_DROPS = 10'h003;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h004;
  localparam logic [9:0] ADDRESS_QOFFSET = 10'h005;
  localparam logic [9:0] ADDRESS_GAIN0 = 10'h006;
  localparam logic [9:0] ADDRESS_GAIN1 = 10'h007;
  localparam logic [9:0] ADDRESS_PITCH = 10'h008;
  localparam logic [9:0] ADDRESS_POINTER = 10'h009;
  localparam logic [9:0] ADDRESS_COEF_SELECT = 10'h00A;
  localparam logic [4:0] MACRO_LAST = 5'd19;
  localparam logic [2:0] STEP_ACT = 3'd2;
  localparam logic [2:0] STEP_COEF_DONE = 3'd4;

  // A word wider than 32 bits takes two accesses, the low half first
  localparam bit TWO_HALVES = TAPS > 4;

  logic        reset_apb_n;
  logic        dsp_reset_flag;
  logic        dsp_reset_delay;
  logic        dsp_reset_seen;
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_data;
  logic        pending;
  logic        access_new;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        address_coef;
  logic        address_dsp;
  logic        request_seen;
  logic        request_last;
  logic        start;
  logic [2:0]  access_step;
  logic        access_coef;
  logic        access_stage;
  logic        request_staged;
  logic        apb_staged;
  logic        coef_high;
  logic        coef_stage;
  logic        coef_take;
  logic        staged_match;
  logic        staged_valid;
  logic [7:0]  staged_address;
  logic [31:0] staged_data;
  logic        act;
  logic        coef_access;
  logic        coef_write_single;
  logic        coef_write_broadcast;
  logic [19:0] coef_macros;
  logic [9:0]  coef_lanes;
  logic [3:0]  coef_lane_index;
  logic        coef_profile;
  logic [6:0]  coef_phase;
  logic [31:0] read_value;
  logic        write_error;
  logic [31:0] response_data;
  logic        response_error;
  logic [1:0]  events;
  logic [15:0] drops;
  logic [4:0]  coef_select;
  logic        coef_broadcast;
  logic [1:0]  table_loading;
  logic [1:0][6:0] table_next;
  logic        write_events;
  logic        write_drops;
  logic        write_control;
  logic        write_qoffset;
  logic        write_gain0;
  logic        write_gain1;
  logic        write_pitch;
  logic        write_coef_select;

  // pclk reset and dsp-reset flag
  tr_reset_sync #(
    .SET_FORM (1'b0)
  ) u_reset_apb (
    .clk      (pclk),
    .rst_in_n (presetn),
    .rst_out  (reset_apb_n)
  );

  tr_reset_sync #(
    .SET_FORM (1'b1)
  ) u_reset_flag (
    .clk      (pclk),
    .rst_in_n (rst_dsp_n),
    .rst_out  (dsp_reset_flag)
  );

  // Leave the two flag flops without reset, so that presetn alone does not make clk_dsp accesses fail.
  always_ff @(posedge pclk) begin
    dsp_reset_delay <= dsp_reset_flag;
    dsp_reset_seen <= dsp_reset_delay;
  end

  // Cross request and acknowledge
  tr_sync u_sync_request (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  tr_sync u_sync_acknowledge (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // Decode the APB address
  assign address_coef = apb_paddr[11:10] == 2'b01 || (TWO_HALVES && apb_paddr[11:10] == 2'b10);
  assign address_dsp = address_coef || (apb_paddr >= ADDRESS_STATUS && apb_paddr <= ADDRESS_COEF_SELECT);

  // APB completer
  // An access is taken in its setup phase, or in its access phase when the setup phase fell in the two pclk
  // cycles in which this side was still leaving presetn.
  assign access_new = apb_psel && !pending && !apb_pready;

  always_ff @(posedge pclk) begin
    if (access_new) begin
      request_write <= apb_pwrite;
      request_address <= apb_paddr;
      request_data <= apb_pwdata;
      request_staged <= apb_staged;
    end
  end

  // Track a staged low half on this side too, so that presetn discards it
  always_ff @(posedge pclk) begin
    if (!reset_apb_n || !TWO_HALVES) begin
      apb_staged <= 1'b0;
    end else if (pending && !dsp_reset_seen && request && acknowledge_seen && request_write && request_address[9:8] == 2'b01) begin
      apb_staged <= !response_error;
    end else if (pending && request_write && request_address[9:8] == 2'b10) begin
      apb_staged <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!reset_apb_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      pending <= 1'b0;
      request <= 1'b0;
    end else if (access_new) begin
      if (apb_pwrite && apb_pstrb != 4'hF) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= '0;
      end else if (!address_dsp) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b0;
        apb_prdata <= (!apb_pwrite && apb_paddr == ADDRESS_ID) ? ID_VALUE : 32'h0;
      end else if (dsp_reset_seen) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= '0;
      end else begin
        pending <= 1'b1;
      end
    end else if (pending) begin
      if (dsp_reset_seen) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= '0;
        pending <= 1'b0;
        request <= 1'b0;
      end else if (request && acknowledge_seen) begin
        apb_pready <= 1'b1;
        apb_pslverr <= response_error;
        apb_prdata <= request_write ? 32'h0 : response_data;
        pending <= 1'b0;
        request <= 1'b0;
      end else if (!request && !acknowledge_seen) begin
        request <= 1'b1;
      end
    end else if (apb_psel && apb_penable && apb_pready) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end
  end

  // Detect a new request on clk_dsp
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_last <= 1'b1;
    end else begin
      request_last <= request_seen;
    end
  end

  assign start = request_seen && !request_last;

  // Decode the coefficient access
  assign coef_access = request_address[9:8] == 2'b01 || coef_high;
  assign coef_high = TWO_HALVES && request_address[9:8] == 2'b10;
  assign coef_profile = request_address[7];
  assign coef_phase = request_address[6:0];
  assign coef_lane_index = 4'((coef_select >= 5'd10) ? coef_select - 5'd10 : coef_select);
  assign coef_write_broadcast = request_write && coef_broadcast;
  assign coef_write_single = request_write && !coef_broadcast;

  // Take a coefficient access to the macros
  // With two halves, the low half only stages, and the high half writes the word when the same word's low half is staged on both sides.
  assign coef_stage = TWO_HALVES && request_write && !coef_high;
  assign staged_match = staged_valid && request_staged && staged_address == request_address[7:0];
  assign coef_take = coef_access && accept && !coef_stage && !(coef_high && request_write && !staged_match);

  always_comb begin
    coef_macros = '0;
    coef_lanes = '0;
    if (coef_write_broadcast) begin
      coef_macros = '1;
      coef_lanes = '1;
    end else begin
      coef_macros[coef_select] = 1'b1;
      coef_lanes[coef_lane_index] = 1'b1;
    end
  end

  // Sequence one clk_dsp access
  // Step 1 requests the gates, which open from step 2. Registers act at step 2. A coefficient access drives
  // the macros at step 3 and captures read data at step 4. A wake that starts at the request edge refuses the access.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_step <= '0;
      access_coef <= 1'b0;
      access_stage <= 1'b0;
      loader_lanes <= '0;
    end else if (start) begin
      access_step <= 3'd1;
      access_coef <= coef_take;
      access_stage <= coef_access && accept && coef_stage;
      loader_lanes <= coef_take ? coef_lanes : 10'h000;
    end else if (act || access_step == STEP_COEF_DONE) begin
      access_step <= '0;
      access_coef <= 1'b0;
      access_stage <= 1'b0;
      loader_lanes <= '0;
    end else if (access_step != 3'd0) begin
      access_step <= access_step + 3'd1;
    end
  end

  assign act = access_step == STEP_ACT && !access_coef;
  assign loader_busy = access_coef;
  assign loader_clock = access_step != 3'd0;

  // Hold the staged low half
  // Leaving ASLEEP discards it, and so does any high-half write, which writes the word only when it matches.
  if (TWO_HALVES) begin : g_staged
    always_ff @(posedge clk) begin
      if (!rst_n || !accept) begin
        staged_valid <= 1'b0;
      end else if (act && access_stage) begin
        staged_valid <= 1'b1;
      end else if (start && coef_high && request_write) begin
        staged_valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (act && access_stage) begin
        staged_address <= request_address[7:0];
        staged_data <= request_data;
      end
    end
  end else begin : g_single
    assign staged_valid = 1'b0;
    assign staged_address = '0;
    assign staged_data = '0;
  end

  // Track table loads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_complete <= '0;
      table_loading <= '0;
      table_next <= '0;
    end else if (start && coef_take && coef_write_single) begin
      table_complete[coef_profile] <= 1'b0;
      table_loading[coef_profile] <= 1'b0;
    end else if (start && coef_take && coef_write_broadcast) begin
      if (coef_phase == 7'd0) begin
        table_complete[coef_profile] <= 1'b0;
        table_loading[coef_profile] <= 1'b1;
        table_next[coef_profile] <= 7'd1;
      end else if (table_loading[coef_profile] && coef_phase == table_next[coef_profile]) begin
        table_complete[coef_profile] <= coef_phase == 7'd127;
        table_loading[coef_profile] <= coef_phase != 7'd127;
        table_next[coef_profile] <= coef_phase + 7'd1;
      end else begin
        table_complete[coef_profile] <= 1'b0;
        table_loading[coef_profile] <= 1'b0;
      end
    end
  end

  // Drive the macros from the loader clock
  always_ff @(posedge clk_loader) begin
    if (!rst_n) begin
      coef_load_enable <= '0;
    end else if (access_coef && access_step == STEP_ACT) begin
      coef_load_enable <= coef_macros;
    end else begin
      coef_load_enable <= '0;
    end
  end

  always_ff @(posedge clk_loader) begin
    if (access_coef && access_step == STEP_ACT) begin
      coef_load_write <= request_write;
      coef_load_address <= request_address[7:0];
      coef_load_data <= TWO_HALVES ? (8*TAPS)'({request_data, staged_data}) : (8*TAPS)'(request_data);
    end
  end

  // Capture read data on the loader clock
  always_ff @(posedge clk_loader) begin
    if (act) begin
      response_data <= read_value;
    end else if (access_coef && access_step == STEP_COEF_DONE) begin
      response_data <= coef_high ? 32'(coef_read_data[coef_select] >> 32) : 32'(coef_read_data[coef_select]);
    end
  end

  // Read the clk_dsp registers
  always_comb begin
    read_value = '0;
    case (request_address)
      ADDRESS_STATUS: read_value[4:0] = {table_complete, profile, state};
      ADDRESS_EVENTS: read_value[1:0] = events;
      ADDRESS_DROPS: read_value[15:0] = drops;
      ADDRESS_CONTROL: read_value[1:0] = {partner_enable, control_profile};
      ADDRESS_QOFFSET: read_value[9:0] = q_offset;
      ADDRESS_GAIN0: read_value[12:0] = {gain_integral[0], 3'b000, gain_proportional[0]};
      ADDRESS_GAIN1: read_value[12:0] = {gain_integral[1], 3'b000, gain_proportional[1]};
      ADDRESS_PITCH: read_value[23:0] = {PITCH_TOP, pitch_low};
      ADDRESS_POINTER: read_value[23:0] = pointer;
      ADDRESS_COEF_SELECT: read_value[8:0] = {coef_broadcast, 3'b000, coef_select};
      default: read_value = '0;
    endcase
  end

  // Check and decode register writes
  always_comb begin
    write_error = 1'b0;
    if (coef_access) begin
      write_error = !access_stage;
    end else if (request_write && (request_address == ADDRESS_CONTROL || request_address == ADDRESS_PITCH)) begin
      write_error = !accept;
    end else if (request_write && request_address == ADDRESS_COEF_SELECT) begin
      write_error = request_data[4:0] > MACRO_LAST;
    end
  end

  assign write_events = act && request_write && request_address == ADDRESS_EVENTS;
  assign write_drops = act && request_write && request_address == ADDRESS_DROPS;
  assign write_control = act && request_write && request_address == ADDRESS_CONTROL && !write_error;
  assign write_qoffset = act && request_write && request_address == ADDRESS_QOFFSET;
  assign write_gain0 = act && request_write && request_address == ADDRESS_GAIN0;
  assign write_gain1 = act && request_write && request_address == ADDRESS_GAIN1;
  assign write_pitch = act && request_write && request_address == ADDRESS_PITCH && !write_error;
  assign write_coef_select = act && request_write && request_address == ADDRESS_COEF_SELECT && !write_error;

  assign pitch_load = write_pitch;
  assign pitch_value = request_data[23:0];

  // Answer the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (act || (access_coef && access_step == STEP_COEF_DONE)) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // Leave the response flag without reset, like the read data
  // An acknowledge can still be in the pclk synchronizer when rst_dsp_n falls, and the access then ends with this flag.
  always_ff @(posedge clk) begin
    if (act) begin
      response_error <= write_error;
    end else if (access_coef && access_step == STEP_COEF_DONE) begin
      response_error <= 1'b0;
    end
  end

  // Control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_profile <= 1'b0;
      partner_enable <= 1'b1;
      q_offset <= '0;
      gain_proportional <= KP_DEFAULT;
      gain_integral <= KI_DEFAULT;
      coef_select <= '0;
      coef_broadcast <= 1'b1;
    end else begin
      if (write_control) begin
        control_profile <= request_data[0];
        partner_enable <= request_data[1];
      end
      if (write_qoffset) begin
        q_offset <= request_data[9:0];
      end
      if (write_gain0) begin
        gain_proportional[0] <= request_data[4:0];
        gain_integral[0] <= request_data[12:8];
      end
      if (write_gain1) begin
        gain_proportional[1] <= request_data[4:0];
        gain_integral[1] <= request_data[12:8];
      end
      if (write_coef_select) begin
        coef_select <= request_data[4:0];
        coef_broadcast <= request_data[8];
      end
    end
  end

  // Events and drop count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
      drops <= '0;
    end else begin
      events[0] <= table_miss || (events[0] && !(write_events && request_data[0]));
      events[1] <= drop || (events[1] && !(write_events && request_data[1]));
      if (write_drops) begin
        drops <= {15'h0000, drop};
      end else if (drop && drops != 16'hFFFF) begin
        drops <= drops + 16'd1;
      end
    end
  end

endmodule
