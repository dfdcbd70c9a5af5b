// Burst and sleep controller

module tr_sleep_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sched_wake_req,
  input  logic       sched_sleep_req,
  input  logic       control_profile,
  input  logic [1:0] table_complete,
  input  logic       loader_busy,
  input  logic [9:0] loader_lanes,
  input  logic       loader_clock,
  output logic       sched_wake_ack,
  output logic       sched_sleep_ack,
  output logic [1:0] state,
  output logic       profile,
  output logic       mark_valid,
  output logic       waking,
  output logic [3:0] wake_cycle,
  output logic       table_miss,
  output logic       accept,
  output logic       enable_window_i,
  output logic       enable_window_q,
  output logic [9:0] enable_lane,
  output logic       enable_output,
  output logic       enable_ted,
  output logic       enable_loader
);

  localparam logic [1:0] ASLEEP = 2'd0;
  localparam logic [1:0] WAKING = 2'd1;
  localparam logic [1:0] ACTIVE = 2'd2;
  localparam logic [1:0] DRAIN = 2'd3;
  // Leave WAKING room for the partner state exchange and two renormalizing steps after its shift
  localparam logic [3:0] WAKING_LAST = 4'd13;
  localparam logic [3:0] DRAIN_LAST = 4'd15;

  logic       wake_request;
  logic       sleep_request;
  logic       wake_start;
  logic [1:0] state_next;
  logic [3:0] timer;
  logic       profile_next;
  logic       table_ready;
  logic       awake_next;

  // Register the scheduler requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_request <= 1'b0;
      sleep_request <= 1'b0;
    end else begin
      wake_request <= sched_wake_req;
      sleep_request <= sched_sleep_req;
    end
  end

  // Decide the next state
  assign wake_start = (state == ASLEEP) && wake_request && !sleep_request && !loader_busy;
  assign accept = (state == ASLEEP) && !wake_start;

  always_comb begin
    state_next = state;
    case (state)
      ASLEEP: begin
        if (wake_start) begin
          state_next = WAKING;
        end
      end
      WAKING: begin
        if (timer == WAKING_LAST) begin
          state_next = ACTIVE;
        end
      end
      ACTIVE: begin
        if (sleep_request && !wake_request) begin
          state_next = DRAIN;
        end
      end
      default: begin
        if (timer == DRAIN_LAST) begin
          state_next = ASLEEP;
        end
      end
    endcase
  end

  assign profile_next = wake_start ? control_profile : profile;
  assign awake_next = state_next != ASLEEP;

  // Step state, timer, profile and table check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ASLEEP;
      timer <= '0;
      profile <= 1'b0;
      table_ready <= 1'b0;
      table_miss <= 1'b0;
    end else begin
      state <= state_next;
      timer <= (state_next == state) ? timer + 4'd1 : 4'd0;
      profile <= profile_next;
      table_ready <= wake_start ? table_complete[control_profile] : table_ready;
      table_miss <= wake_start && !table_complete[control_profile];
    end
  end

  assign mark_valid = (state == ACTIVE) && table_ready;
  assign waking = state == WAKING;
  assign wake_cycle = timer;

  // Acknowledge in the matching state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched_wake_ack <= 1'b0;
      sched_sleep_ack <= 1'b0;
    end else begin
      sched_wake_ack <= wake_request && (state_next == ACTIVE);
      sched_sleep_ack <= sleep_request && (state_next == ASLEEP);
    end
  end

  // Gate enables, forced open in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_window_i <= 1'b1;
      enable_window_q <= 1'b1;
      enable_lane <= '1;
      enable_output <= 1'b1;
      enable_ted <= 1'b1;
      enable_loader <= 1'b1;
    end else begin
      enable_window_i <= awake_next;
      enable_window_q <= awake_next;
      for (int k = 0; k < 10; k++) begin
        enable_lane[k] <= (awake_next && (k % 2 == 0 || !profile_next)) || loader_lanes[k];
      end
      enable_output <= awake_next;
      enable_ted <= awake_next;
      enable_loader <= loader_clock;
    end
  end

endmodule
