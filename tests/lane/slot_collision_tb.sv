module slot_collision_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int W = 367;
  localparam int R = 27;
  localparam int RESULT_TIMEOUT = 200;
  localparam logic [R-1:0] PASSING = 27'h5A5_A5A5;

  // DUT
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic strap_row = 1'b1;
  logic [2:0] strap_col = 3'd5;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = 2'b00;
  logic [1:0] scan_out;
  logic vin_valid = 1'b0;
  logic [2:0] vin_lane = 3'd0;
  logic [W-1:0] vin_data = '0;
  logic vout_valid;
  logic [2:0] vout_lane;
  logic [W-1:0] vout_data;
  logic rin_valid = 1'b0;
  logic [R-1:0] rin_data = '0;
  logic rout_valid;
  logic [R-1:0] rout_data;

  rast_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .strap_row(strap_row),
    .strap_col(strap_col),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .vin_valid(vin_valid),
    .vin_lane(vin_lane),
    .vin_data(vin_data),
    .vout_valid(vout_valid),
    .vout_lane(vout_lane),
    .vout_data(vout_data),
    .rin_valid(rin_valid),
    .rin_data(rin_data),
    .rout_valid(rout_valid),
    .rout_data(rout_data)
  );

  // CLOCK
  real period_ns = 0.943;
  real high_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic finish_fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "%s", reason);
  endtask

  // Every job gives a result, so the geometry only has to be legal.
  function automatic logic [W-1:0] job_word();
    logic [W-1:0] job;
    job = '0;
    job[21:0] = 22'(-256);
    job[43:22] = 22'(-256);
    job[65:44] = 22'(4096);
    job[87:66] = 22'(-256);
    job[109:88] = 22'(-256);
    job[131:110] = 22'(4096);
    job[366:361] = 6'b10_1011;
    return job;
  endfunction

  task automatic send_job();
    @(negedge clk);
    vin_valid = 1'b1;
    vin_lane = strap_col;
    vin_data = job_word();
    @(negedge clk);
    vin_valid = 1'b0;
    vin_data = '0;
  endtask

  // MAIN
  initial begin : main
    int sent;
    int latency;
    int slot;

    repeat (4)
      @(negedge clk);
    rst_n = 1'b1;

    // LATENCY, WITH RIN IDLE
    send_job();
    sent = cycle - 1;
    latency = -1;
    while (latency < 0) begin
      @(negedge clk);
      if (rout_valid === 1'b1)
        latency = cycle - sent;
      else if (cycle - sent > RESULT_TIMEOUT)
        finish_fail("no result from the lane");
    end
    $display("latency %0d cycles", latency);
    repeat (8)
      @(negedge clk);

    // COLLISION
    // rout takes the own result at the end of the cycle before it shows, so rin is driven in that cycle.
    send_job();
    sent = cycle - 1;
    slot = sent + latency - 1;
    while (cycle < slot)
      @(negedge clk);
    rin_valid = 1'b1;
    rin_data = PASSING;
    $display("collision driven in cycle %0d, %0d cycles after the job", cycle, cycle - sent);
    @(negedge clk);
    rin_valid = 1'b0;
    rin_data = '0;

    if (rout_valid !== 1'b1 || rout_data === PASSING)
      finish_fail("rin was not driven in the lane's own result slot");
    finish_fail("the lane let its own result meet a valid rin without an assertion");
  end

endmodule
