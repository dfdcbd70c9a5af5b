// Body of the timing-recovery levels

  // Top byte of the lane pitch
  // The loop filter's clamps keep the pitch within 0x063333 to 0x069999, so the byte is a parameter and not a port.
  localparam logic [7:0] PITCH_TOP = 8'h06;

  // Clocks and reset
  logic clk;
  logic pclk_root;
  logic rst_n;
  logic clk_window_i;
  logic clk_window_q;
  logic [9:0] clk_lane;
  logic clk_output;
  logic clk_ted;
  logic clk_loader;

  // Gate enables
  logic enable_window_i;
  logic enable_window_q;
  logic [9:0] enable_lane;
  logic enable_output;
  logic enable_ted;
  logic enable_loader;

  // Timing core
  logic [23:0] pointer;
  logic [9:0][15:0] lane_position;
  logic [9:0] lane_strobe;
  logic [2:0] strobe_count;
  logic drop;
  logic [9:0][7:0] address_i;
  logic [9:0][7:0] address_q;
  logic [9:0][4:0] start_i;
  logic [9:0][4:0] start_q;
  logic [9:0] lane_valid;
  logic [2:0] set_count;
  logic set_profile;
  logic [15:0] step;
  logic [15:0] pitch_low;
  logic [20:0] shift;
  logic [2:0] count_shift;
  logic [15:0] error;
  logic error_valid;

  // Controller
  logic [1:0] state;
  logic profile;
  logic mark_valid;
  logic waking;
  logic [3:0] wake_cycle;
  logic table_miss;
  logic accept;

  // Register file
  logic control_profile;
  logic partner_enable;
  logic [9:0] q_offset;
  logic [1:0][4:0] gain_proportional;
  logic [1:0][4:0] gain_integral;
  logic pitch_load;
  logic [23:0] pitch_value;
  logic [1:0] table_complete;
  logic loader_busy;
  logic [9:0] loader_lanes;
  logic loader_clock;
  logic [19:0] coef_load_enable;
  logic coef_load_write;
  logic [7:0] coef_load_address;
  logic [8*TAPS-1:0] coef_load_data;
  logic [19:0][8*TAPS-1:0] coef_read_data;

  // Datapath
  logic [9:0][6*TAPS-1:0] taps_i;
  logic [9:0][6*TAPS-1:0] taps_q;
  logic [9:0][5:0] sample_i;
  logic [9:0][5:0] sample_q;
  logic [9:0] sample_valid;

  // Scan chains are stitched in the layout
  assign scan_out = 16'h0;

  // Clock roots
  tr_clock_mux u_clock_mux_dsp (
    .clk       (clk_dsp),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk)
  );

  tr_clock_mux u_clock_mux_pclk (
    .clk       (pclk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (pclk_root)
  );

  tr_reset_sync u_reset_dsp (
    .clk      (clk),
    .rst_in_n (rst_dsp_n),
    .rst_out  (rst_n)
  );

  // Regional clock gates
  tr_clock_gate u_gate_window_i (
    .clk       (clk),
    .enable    (enable_window_i),
    .scan_en   (scan_en),
    .clk_gated (clk_window_i)
  );

  tr_clock_gate u_gate_window_q (
    .clk       (clk),
    .enable    (enable_window_q),
    .scan_en   (scan_en),
    .clk_gated (clk_window_q)
  );

  tr_clock_gate u_gate_output (
    .clk       (clk),
    .enable    (enable_output),
    .scan_en   (scan_en),
    .clk_gated (clk_output)
  );

  tr_clock_gate u_gate_ted (
    .clk       (clk),
    .enable    (enable_ted),
    .scan_en   (scan_en),
    .clk_gated (clk_ted)
  );

  tr_clock_gate u_gate_loader (
    .clk       (clk),
    .enable    (enable_loader),
    .scan_en   (scan_en),
    .clk_gated (clk_loader)
  );

  // Timing core
  tr_nco #(
    .TAPS      (TAPS),
    .PITCH_TOP (PITCH_TOP)
  ) u_nco (
    .clk             (clk),
    .rst_n           (rst_n),
    .pitch_low       (pitch_low),
    .step            (step),
    .shift           (shift),
    .count_shift     (count_shift),
    .profile         (profile),
    .mark_valid      (mark_valid),
    .pointer         (pointer),
    .lane_position   (lane_position),
    .lane_strobe     (lane_strobe),
    .strobe_count    (strobe_count),
    .drop            (drop)
  );

  tr_phase_gen #(
    .TAPS (TAPS)
  ) u_phase (
    .clk           (clk),
    .rst_n         (rst_n),
    .lane_position (lane_position),
    .lane_strobe   (lane_strobe),
    .strobe_count  (strobe_count),
    .profile       (profile),
    .q_offset      (q_offset),
    .address_i     (address_i),
    .address_q     (address_q),
    .start_i       (start_i),
    .start_q       (start_q),
    .lane_valid    (lane_valid),
    .set_count     (set_count),
    .set_profile   (set_profile)
  );

  tr_loop_filter #(
    .PITCH_TOP (PITCH_TOP)
  ) u_loop (
    .clk               (clk),
    .rst_n             (rst_n),
    .error             (error),
    .error_valid       (error_valid),
    .pointer           (pointer),
    .count             (strobe_count),
    .waking            (waking),
    .wake_cycle        (wake_cycle),
    .partner_in_error  (partner_in_error),
    .partner_in_valid  (partner_in_valid),
    .partner_enable    (partner_enable),
    .profile           (profile),
    .gain_proportional (gain_proportional),
    .gain_integral     (gain_integral),
    .pitch_load        (pitch_load),
    .pitch_value       (pitch_value),
    .partner_out_error (partner_out_error),
    .partner_out_valid (partner_out_valid),
    .step              (step),
    .pitch_low         (pitch_low),
    .shift             (shift),
    .count_shift       (count_shift)
  );

  // Controller and register file
  tr_sleep_ctrl u_sleep (
    .clk             (clk),
    .rst_n           (rst_n),
    .sched_wake_req  (sched_wake_req),
    .sched_sleep_req (sched_sleep_req),
    .control_profile (control_profile),
    .table_complete  (table_complete),
    .loader_busy     (loader_busy),
    .loader_lanes    (loader_lanes),
    .loader_clock    (loader_clock),
    .sched_wake_ack  (sched_wake_ack),
    .sched_sleep_ack (sched_sleep_ack),
    .state           (state),
    .profile         (profile),
    .mark_valid      (mark_valid),
    .waking          (waking),
    .wake_cycle      (wake_cycle),
    .table_miss      (table_miss),
    .accept          (accept),
    .enable_window_i (enable_window_i),
    .enable_window_q (enable_window_q),
    .enable_lane     (enable_lane),
    .enable_output   (enable_output),
    .enable_ted      (enable_ted),
    .enable_loader   (enable_loader)
  );

  tr_apb_regs #(
    .TAPS      (TAPS),
    .PITCH_TOP (PITCH_TOP)
  ) u_apb (
    .pclk              (pclk_root),
    .presetn           (presetn),
    .rst_dsp_n         (rst_dsp_n),
    .clk               (clk),
    .clk_loader        (clk_loader),
    .rst_n             (rst_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr[11:2]),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .state             (state),
    .profile           (profile),
    .accept            (accept),
    .table_miss        (table_miss),
    .drop              (drop),
    .pointer           (pointer),
    .pitch_low         (pitch_low),
    .coef_read_data    (coef_read_data),
    .control_profile   (control_profile),
    .partner_enable    (partner_enable),
    .q_offset          (q_offset),
    .gain_proportional (gain_proportional),
    .gain_integral     (gain_integral),
    .pitch_load        (pitch_load),
    .pitch_value       (pitch_value),
    .table_complete    (table_complete),
    .loader_busy       (loader_busy),
    .loader_lanes      (loader_lanes),
    .loader_clock      (loader_clock),
    .coef_load_enable  (coef_load_enable),
    .coef_load_write   (coef_load_write),
    .coef_load_address (coef_load_address),
    .coef_load_data    (coef_load_data)
  );

  // Sample windows
  tr_sample_window #(
    .TAPS (TAPS)
  ) u_window_i (
    .clk      (clk_window_i),
    .adc_data (adc_data_i),
    .start_in (start_i),
    .taps_out (taps_i)
  );

  tr_sample_window #(
    .TAPS (TAPS)
  ) u_window_q (
    .clk      (clk_window_q),
    .adc_data (adc_data_q),
    .start_in (start_q),
    .taps_out (taps_q)
  );

  // Interpolator lanes
  for (genvar k = 0; k < 10; k++) begin : g_lane
    tr_clock_gate u_gate_lane (
      .clk       (clk),
      .enable    (enable_lane[k]),
      .scan_en   (scan_en),
      .clk_gated (clk_lane[k])
    );

    tr_lane #(
      .LANE (k),
      .TAPS (TAPS)
    ) u_lane (
      .clk               (clk_lane[k]),
      .rst_n             (rst_n),
      .address_i         (address_i[k]),
      .address_q         (address_q[k]),
      .valid_in          (lane_valid[k]),
      .taps_i            (taps_i[k]),
      .taps_q            (taps_q[k]),
      .coef_load_enable  (coef_load_enable),
      .coef_load_write   (coef_load_write),
      .coef_load_address (coef_load_address),
      .coef_load_data    (coef_load_data),
      .read_data_i       (coef_read_data[k]),
      .read_data_q       (coef_read_data[k + 10]),
      .sample_i          (sample_i[k]),
      .sample_q          (sample_q[k]),
      .valid_out         (sample_valid[k])
    );
  end

  // Outputs and detector
  tr_output u_output (
    .clk          (clk_output),
    .rst_n        (rst_n),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_valid (sample_valid),
    .eq_data_i    (eq_data_i),
    .eq_data_q    (eq_data_q),
    .eq_valid     (eq_valid)
  );

  tr_ted u_ted (
    .clk          (clk_ted),
    .rst_n        (rst_n),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_valid (sample_valid),
    .set_count    (set_count),
    .set_profile  (set_profile),
    .error        (error),
    .error_valid  (error_valid)
  );
