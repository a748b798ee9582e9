module rast_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int W = 367;
  localparam int R = 27;
  localparam int MAX_JOBS = 8192;
  localparam int HISTORY = 256;
  localparam int FIRST_RESULT_TIMEOUT = 200;
  localparam int LATENCY_LIMIT = 64;

  // DUT
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic strap_row = 1'b0;
  logic [2:0] strap_col = 3'd0;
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
  real low_ns;

  // Split the period on the 1 ps grid so that the two halves add up to it exactly.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // RANDOM SOURCE
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  function bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  function logic [W-1:0] random_job_bits();
    logic [W-1:0] value;
    for (int i = 0; i < W; i += 32)
      value[i +: 32] = next_random();
    return value;
  endfunction

  // JOB FIELDS
  function automatic longint vertex(input logic [W-1:0] job, input int index);
    logic [63:0] value;
    value = {{42{job[22*index + 21]}}, job[22*index +: 22]};
    return longint'(value);
  endfunction

  function automatic longint slope(input logic [W-1:0] job, input int low);
    logic [63:0] value;
    value = {{30{job[low + 33]}}, job[low +: 34]};
    return longint'(value);
  endfunction

  function automatic logic [2:0] pixel_in_group(input logic [W-1:0] job, input logic [2:0] col);
    return job[360:358] + col;
  endfunction

  function automatic logic [7:0] pixel_address(input logic [W-1:0] job, input logic row, input logic [2:0] col);
    logic [2:0] p;
    p = pixel_in_group(job, col);
    return {job[357:356], row, p[2], job[355:354], p[1:0]};
  endfunction

  function automatic longint pixel_x(input logic [W-1:0] job, input logic row, input logic [2:0] col);
    logic [7:0] address;
    address = pixel_address(job, row, col);
    return longint'(job[344:336]) * 16 + longint'(address[3:0]);
  endfunction

  function automatic longint pixel_y(input logic [W-1:0] job, input logic row, input logic [2:0] col);
    logic [7:0] address;
    address = pixel_address(job, row, col);
    return longint'(job[353:345]) * 16 + longint'(address[7:4]);
  endfunction

  function automatic logic [R-1:0] result_word(input logic [W-1:0] job, input logic row, input logic [2:0] col,
                                               input logic [12:0] coverage);
    return {job[366], job[365], job[364:361], pixel_address(job, row, col), coverage};
  endfunction

  // REFERENCE COVERAGE
  function automatic bit inside_bound(input int stage, input longint x, input longint y);
    case (stage)
      0: return x >= 0;
      1: return x <= 256;
      2: return y >= 0;
      default: return y <= 256;
    endcase
  endfunction

  function automatic longint clamp(input longint value, input longint a, input longint b);
    longint low;
    longint high;
    low = (a < b) ? a : b;
    high = (a < b) ? b : a;
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic logic [12:0] reference_coverage(input logic [W-1:0] job, input logic row, input logic [2:0] col);
    longint anchor_x [0:2];
    longint anchor_y [0:2];
    longint dydx [0:2];
    longint dxdy [0:2];
    longint x [0:7];
    longint y [0:7];
    int line [0:7];
    longint out_x [0:7];
    longint out_y [0:7];
    int out_line [0:7];
    int count;
    int out_count;
    int q;
    int e;
    bit p_in;
    bit q_in;
    longint bound;
    longint t;
    longint cross_x;
    longint cross_y;
    longint origin_x;
    longint origin_y;
    longint sum;
    logic [39:0] area;
    logic [39:0] magnitude;
    logic [39:0] rounded;

    origin_x = pixel_x(job, row, col) << 8;
    origin_y = pixel_y(job, row, col) << 8;
    for (int k = 0; k < 3; k++) begin
      anchor_x[k] = vertex(job, 2*k) - origin_x;
      anchor_y[k] = vertex(job, 2*k + 1) - origin_y;
      dydx[k] = slope(job, 132 + 68*k);
      dxdy[k] = slope(job, 166 + 68*k);
      x[k] = anchor_x[k];
      y[k] = anchor_y[k];
      line[k] = k;
    end
    count = 3;

    for (int stage = 0; stage < 4; stage++) begin
      bound = (stage == 0 || stage == 2) ? 0 : 256;
      out_count = 0;
      for (int k = 0; k < count; k++) begin
        q = (k + 1) % count;
        p_in = inside_bound(stage, x[k], y[k]);
        q_in = inside_bound(stage, x[q], y[q]);
        if (p_in && out_count < 8) begin
          out_x[out_count] = x[k];
          out_y[out_count] = y[k];
          out_line[out_count] = line[k];
          out_count++;
        end
        if (p_in != q_in) begin
          e = line[k];
          if (stage < 2) begin
            cross_x = bound;
            if (e == 3) begin
              cross_y = y[k];
            end else begin
              t = ((bound - anchor_x[e]) * dydx[e] + 32768) >>> 16;
              cross_y = clamp(anchor_y[e] + t, y[k], y[q]);
            end
          end else begin
            cross_y = bound;
            if (e == 3) begin
              cross_x = x[k];
            end else begin
              t = ((bound - anchor_y[e]) * dxdy[e] + 32768) >>> 16;
              cross_x = clamp(anchor_x[e] + t, x[k], x[q]);
            end
          end
          if (out_count < 8) begin
            out_x[out_count] = cross_x;
            out_y[out_count] = cross_y;
            out_line[out_count] = p_in ? 3 : e;
            out_count++;
          end
        end
      end
      for (int k = 0; k < out_count; k++) begin
        x[k] = out_x[k];
        y[k] = out_y[k];
        line[k] = out_line[k];
      end
      count = out_count;
    end

    if (count == 0)
      return 13'd0;
    sum = 0;
    for (int k = 0; k < count; k++) begin
      q = (k + 1) % count;
      sum += x[k] * y[q] - x[q] * y[k];
    end
    area = sum[39:0];
    magnitude = area[39] ? -area : area;
    rounded = magnitude >> 5;
    if (magnitude[4:0] > 5'd16 || (magnitude[4:0] == 5'd16 && rounded[0]))
      rounded += 1;
    if (rounded > 4096)
      rounded = 4096;
    return rounded[12:0];
  endfunction

  // EDGE SETUP FOR NEW TRIANGLES
  function automatic longint saturate24(input longint value);
    if (value > 64'sd8388607)
      return 64'sd8388607;
    if (value < -64'sd8388608)
      return -64'sd8388608;
    return value;
  endfunction

  function automatic longint fixed_ratio(input longint numerator, input longint denominator);
    longint scaled;
    if (denominator == 0)
      return (numerator > 0) ? 64'sd8388607 : (numerator < 0) ? -64'sd8388608 : 0;
    scaled = numerator * 65536;
    if (denominator < 0) begin
      scaled = -scaled;
      denominator = -denominator;
    end
    if (scaled >= 0)
      return (2*scaled + denominator) / (2*denominator);
    return -((-2*scaled + denominator) / (2*denominator));
  endfunction

  function automatic longint reciprocal(input longint m);
    longint a;
    longint r;
    a = (m < 0) ? -m : m;
    if (a == 0)
      a = 1;
    r = ((64'sd1 << 33) + a) / (2*a);
    return (m < 0) ? -r : r;
  endfunction

  function automatic logic [W-1:0] with_edge_slopes(input logic [W-1:0] job);
    longint x0;
    longint y0;
    longint x1;
    longint y1;
    longint dydx;
    longint dxdy;
    longint job_dydx;
    longint job_dxdy;
    logic [63:0] bits_dydx;
    logic [63:0] bits_dxdy;
    for (int e = 0; e < 3; e++) begin
      x0 = vertex(job, 2*e);
      y0 = vertex(job, 2*e + 1);
      x1 = vertex(job, 2*((e + 1) % 3));
      y1 = vertex(job, 2*((e + 1) % 3) + 1);
      dydx = saturate24(fixed_ratio(y1 - y0, x1 - x0));
      dxdy = saturate24(fixed_ratio(x1 - x0, y1 - y0));
      if ((dydx < 0 ? -dydx : dydx) <= (dxdy < 0 ? -dxdy : dxdy)) begin
        job_dydx = dydx;
        job_dxdy = reciprocal(dydx);
      end else begin
        job_dxdy = dxdy;
        job_dydx = reciprocal(dxdy);
      end
      bits_dydx = job_dydx;
      bits_dxdy = job_dxdy;
      job[132 + 68*e +: 34] = bits_dydx[33:0];
      job[166 + 68*e +: 34] = bits_dxdy[33:0];
    end
    return job;
  endfunction

  // JOB VECTORS
  logic [639:0] vectors [0:MAX_JOBS];
  int job_count = 0;

  function automatic logic [W-1:0] vector_job(input int index);
    return vectors[index + 1][W-1:0];
  endfunction

  function automatic logic [12:0] vector_coverage(input int index, input logic row, input logic [2:0] col);
    return vectors[index + 1][384 + 16*{row, col} +: 13];
  endfunction

  // SCOREBOARD
  int cycle = 0;
  int latency = -1;
  int errors = 0;
  int results_checked = 0;
  int passthrough_checked = 0;
  int cycle_limit = 1000000;
  bit reset_applied = 1'b0;
  bit reset_noise = 1'b0;
  bit last_rst_low = 1'b1;
  logic last_vin_valid = 1'b0;
  logic [2:0] last_vin_lane = 3'd0;
  logic [W-1:0] last_vin_data = '0;
  logic last_rin_valid = 1'b0;
  logic [R-1:0] last_rin_data = '0;

  int plan_cycle [0:HISTORY-1];
  logic [R-1:0] plan_result [0:HISTORY-1];
  int sent_cycle [0:HISTORY-1];
  int pending_cycle [0:HISTORY-1];
  logic [R-1:0] pending_result [0:HISTORY-1];
  int pending_head = 0;
  int pending_tail = 0;

  initial begin
    for (int i = 0; i < HISTORY; i++) begin
      plan_cycle[i] = -1;
      plan_result[i] = '0;
      sent_cycle[i] = -1;
      pending_cycle[i] = -1;
      pending_result[i] = '0;
    end
  end

  function automatic string describe_result(input logic [R-1:0] word);
    return $sformatf("cov %0d addr %02h tag %0d buf %0d end %0d",
                     word[12:0], word[20:13], word[24:21], word[25], word[26]);
  endfunction

  task automatic finish_fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "%s", reason);
  endtask

  task automatic report_error(input string reason);
    errors++;
    if (errors <= 10)
      $display("ERROR cycle %0d strap row %0d col %0d: %s", cycle, strap_row, strap_col, reason);
    if (errors >= 10)
      finish_fail($sformatf("%0d errors, stopped", errors));
  endtask

  task automatic finish_pass();
    if (errors != 0)
      finish_fail($sformatf("%0d errors", errors));
    if (results_checked == 0)
      finish_fail("no result was checked");
    $display("results checked %0d, pass-through cycles checked %0d, latency %0d, cycles %0d",
             results_checked, passthrough_checked, latency, cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  always @(posedge clk) begin : monitor
    bit own;
    int age;
    logic [R-1:0] expected;

    if (cycle > cycle_limit)
      finish_fail($sformatf("watchdog, run exceeded %0d cycles", cycle_limit));

    // JOB PASS-THROUGH
    // A reset cycle clears the valid bit, and the lane and data still follow.
    if (cycle > 0 && (vout_valid !== (last_rst_low ? 1'b0 : last_vin_valid) || vout_lane !== last_vin_lane
                      || vout_data !== last_vin_data))
      report_error($sformatf("vout valid %b lane %0d differs from vin of the previous cycle (valid %b lane %0d%s)%s",
                             vout_valid, vout_lane, last_vin_valid, last_vin_lane, last_rst_low ? ", in reset" : "",
                             (vout_data !== last_vin_data) ? ", data differs" : ""));

    // RESULT BUS
    if (reset_applied) begin
      if (last_rst_low) begin
        if (rout_valid !== 1'b0)
          report_error("rout_valid set in the cycle after a reset cycle");
      end else begin
        own = 1'b0;
        if (pending_tail != pending_head) begin
          age = cycle - pending_cycle[pending_head % HISTORY];
          if (latency < 0) begin
            if (rout_valid === 1'b1 && last_rin_valid === 1'b0) begin
              latency = age;
              own = 1'b1;
              $display("latency measured %0d cycles", latency);
            end else if (age > FIRST_RESULT_TIMEOUT) begin
              finish_fail($sformatf("no result %0d cycles after the job of cycle %0d",
                                    age, pending_cycle[pending_head % HISTORY]));
            end
          end else if (age == latency) begin
            own = 1'b1;
          end else if (age > latency) begin
            report_error($sformatf("result of the job of cycle %0d missing at latency %0d",
                                   pending_cycle[pending_head % HISTORY], latency));
            pending_head++;
          end
        end
        if (own) begin
          expected = pending_result[pending_head % HISTORY];
          if (last_rin_valid !== 1'b0)
            finish_fail("bench drove rin in the slot of an own result");
          if (rout_valid !== 1'b1)
            report_error($sformatf("no result for the job of cycle %0d, expected %s",
                                   pending_cycle[pending_head % HISTORY], describe_result(expected)));
          else if (rout_data !== expected)
            report_error($sformatf("job of cycle %0d: got %s, expected %s", pending_cycle[pending_head % HISTORY],
                                   describe_result(rout_data), describe_result(expected)));
          else
            results_checked++;
          pending_head++;
        end else if (rout_valid !== last_rin_valid) begin
          if (rout_valid === 1'b1 && pending_tail != pending_head)
            report_error($sformatf("unexpected rout_valid (oldest job in flight from cycle %0d, %0d cycles ago)",
                                   pending_cycle[pending_head % HISTORY], cycle - pending_cycle[pending_head % HISTORY]));
          else
            report_error($sformatf("rout_valid %b, rin_valid of the previous cycle %b", rout_valid, last_rin_valid));
        end else if (rout_data !== last_rin_data) begin
          report_error($sformatf("rout_data %h differs from rin_data %h of the previous cycle (rin_valid %b)",
                                 rout_data, last_rin_data, last_rin_valid));
        end else begin
          passthrough_checked++;
        end
      end
    end

    // JOB INTAKE
    if (rst_n === 1'b0) begin
      reset_applied = 1'b1;
      pending_head = pending_tail;
    end else if (vin_valid === 1'b1 && vin_lane === strap_col) begin
      if (plan_cycle[cycle % HISTORY] != cycle)
        finish_fail($sformatf("bench sent an unplanned job in cycle %0d", cycle));
      pending_cycle[pending_tail % HISTORY] = cycle;
      pending_result[pending_tail % HISTORY] = plan_result[cycle % HISTORY];
      pending_tail++;
    end

    last_rst_low = (rst_n !== 1'b1);
    last_vin_valid = vin_valid;
    last_vin_lane = vin_lane;
    last_vin_data = vin_data;
    last_rin_valid = rin_valid;
    last_rin_data = rin_data;
    cycle <= cycle + 1;
  end

  // STIMULUS
  function automatic bit result_due(input int when);
    int sent;
    if (latency < 0)
      return 1'b1;
    sent = when - latency;
    if (sent < 0)
      return 1'b0;
    return sent_cycle[sent % HISTORY] == sent;
  endfunction

  // Drives the inputs of the coming cycle. Other lanes' jobs and results are noise
  // that the lane must pass on untouched.
  task automatic tick(input bit own, input logic [W-1:0] job, input logic [R-1:0] expected,
                      input bit hold_reset, input int vin_busy, input int rin_busy);
    int t;
    logic [2:0] other_lane;
    @(negedge clk);
    t = cycle;
    rst_n = !hold_reset;

    if (own) begin
      vin_valid = 1'b1;
      vin_lane = strap_col;
      vin_data = job;
      plan_cycle[t % HISTORY] = t;
      plan_result[t % HISTORY] = expected;
      sent_cycle[t % HISTORY] = t;
    end else begin
      other_lane = strap_col + 3'(1 + random_below(7));
      if (hold_reset && reset_noise) begin
        vin_valid = chance(50);
        vin_lane = 3'(random_below(8));
      end else if (!hold_reset && chance(vin_busy)) begin
        vin_valid = 1'b1;
        vin_lane = other_lane;
      end else begin
        vin_valid = 1'b0;
        vin_lane = 3'(random_below(8));
      end
      vin_data = random_job_bits();
    end

    rin_data = R'(next_random());
    if (hold_reset)
      rin_valid = reset_noise && chance(50);
    else
      rin_valid = chance(rin_busy) && !result_due(t + 1);
  endtask

  task automatic idle(input int cycles, input int vin_busy, input int rin_busy);
    for (int i = 0; i < cycles; i++)
      tick(1'b0, '0, '0, 1'b0, vin_busy, rin_busy);
  endtask

  task automatic send(input logic [W-1:0] job, input logic [R-1:0] expected);
    tick(1'b1, job, expected, 1'b0, 0, 0);
  endtask

  task automatic drain(input int vin_busy, input int rin_busy);
    idle(2, vin_busy, rin_busy);
    while (pending_tail != pending_head)
      idle(1, vin_busy, rin_busy);
    idle(2, vin_busy, rin_busy);
  endtask

  task automatic hold_reset(input int cycles);
    for (int i = 0; i < cycles; i++)
      tick(1'b0, '0, '0, 1'b1, 0, 0);
  endtask

  // Straps are tie-offs, so they only change while the lane is held in reset.
  task automatic restart(input logic row, input logic [2:0] col, input int cycles);
    tick(1'b0, '0, '0, 1'b1, 0, 0);
    strap_row = row;
    strap_col = col;
    hold_reset(cycles - 1);
  endtask

  task automatic send_vector(input int index, input int vin_busy, input int rin_busy);
    logic [W-1:0] job;
    job = vector_job(index);
    tick(1'b1, job, result_word(job, strap_row, strap_col, vector_coverage(index, strap_row, strap_col)),
         1'b0, vin_busy, rin_busy);
  endtask

  // Moves a vector job to another tile, group, start slot and first vertex without changing
  // the lane's local geometry, so the stored coverage still holds.
  task automatic variant_of_vector(input int index, output logic [W-1:0] job, output logic [R-1:0] expected);
    logic [W-1:0] source;
    logic [W-1:0] moved;
    logic [3:0] strap_index;
    logic [2:0] start;
    longint shift_x;
    longint shift_y;
    longint value;
    logic [63:0] bits;
    bit fits;
    int turn;

    source = vector_job(index);
    fits = 1'b0;
    for (int attempt = 0; attempt < 8 && !fits; attempt++) begin
      strap_index = 4'(random_below(16));
      moved = source;
      moved[344:336] = 9'(random_below(512));
      moved[353:345] = 9'(random_below(512));
      moved[357:354] = 4'(random_below(16));
      moved[360:358] = 3'(random_below(8));
      shift_x = (pixel_x(moved, strap_row, strap_col) - pixel_x(source, strap_index[3], strap_index[2:0])) * 256;
      shift_y = (pixel_y(moved, strap_row, strap_col) - pixel_y(source, strap_index[3], strap_index[2:0])) * 256;
      fits = 1'b1;
      for (int k = 0; k < 6; k++) begin
        value = vertex(source, k) + ((k % 2 == 0) ? shift_x : shift_y);
        if (value < -64'sd2097152 || value > 64'sd2097151)
          fits = 1'b0;
        bits = value;
        moved[22*k +: 22] = bits[21:0];
      end
    end
    if (!fits) begin
      strap_index = {strap_row, 3'(random_below(8))};
      moved = source;
      start = source[360:358] + strap_index[2:0] - strap_col;
      moved[360:358] = start;
    end

    turn = random_below(3);
    job = moved;
    for (int e = 0; e < 3; e++) begin
      job[44*e +: 44] = moved[44*((e + turn) % 3) +: 44];
      job[132 + 68*e +: 68] = moved[132 + 68*((e + turn) % 3) +: 68];
    end
    job[366:361] = 6'(random_below(64));
    expected = result_word(job, strap_row, strap_col, vector_coverage(index, strap_index[3], strap_index[2:0]));
  endtask

  function automatic longint random_offset(input int mode);
    case (mode)
      0: return longint'(random_below(1280)) - 512;
      1: return longint'(random_below(8448)) - 4096;
      2: return longint'(random_below(13)) * 64 - 256;
      default: return longint'(random_below(24)) * 32 - 256;
    endcase
  endfunction

  function automatic logic [W-1:0] random_placement();
    logic [W-1:0] job;
    job = '0;
    job[344:336] = 9'(1 + random_below(500));
    job[353:345] = 9'(1 + random_below(500));
    job[366:354] = 13'(next_random());
    return job;
  endfunction

  // Offsets are in 1/256 pixel from the lower left corner of the lane's own pixel.
  function automatic logic [W-1:0] with_vertices(input logic [W-1:0] job, input longint offset [0:5]);
    longint origin_x;
    longint origin_y;
    logic [63:0] bits;

    origin_x = pixel_x(job, strap_row, strap_col) * 256;
    origin_y = pixel_y(job, strap_row, strap_col) * 256;
    for (int k = 0; k < 6; k++) begin
      bits = ((k % 2 == 0) ? origin_x : origin_y) + offset[k];
      job[22*k +: 22] = bits[21:0];
    end
    return with_edge_slopes(job);
  endfunction

  task automatic new_triangle(output logic [W-1:0] job, output logic [R-1:0] expected);
    int mode;
    longint offset [0:5];

    job = random_placement();
    mode = random_below(4);
    for (int k = 0; k < 6; k++)
      offset[k] = random_offset(mode);
    if (mode == 3) begin
      // collinear or repeated vertex
      for (int k = 0; k < 2; k++) begin
        offset[4 + k] = 2*offset[2 + k] - offset[k];
        if (chance(50))
          offset[4 + k] = offset[k];
      end
    end
    job = with_vertices(job, offset);
    expected = result_word(job, strap_row, strap_col, reference_coverage(job, strap_row, strap_col));
  endtask

  // CORNER CASES
  // Every triangle has an edge that leaves the pixel within rounding distance of its corner
  // (256, 0). The rounded crossing then lands on or past the end of the clipped segment, so the
  // clamp decides it, and that bound lies an odd number of steps from the edge's first vertex.
  localparam int CORNER_CASES = 6;
  localparam longint CORNER_OFFSETS [0:CORNER_CASES-1][0:5] = '{
    '{257, -142, 254, 218, 86, 44},
    '{241, 216, 74, 242, 267, -170},
    '{-64, -41, 257, -298, 255, 266},
    '{221, -175, 279, -171, 214, 308},
    '{1847, -2560, -3331, 5770, 176, 39},
    '{2017, -7944, -4286, 20483, -1, 13}
  };

  // The eight symmetries of the pixel square carry each case to every corner and clip stage.
  task automatic corner_triangle(input int index, input int symmetry,
                                 output logic [W-1:0] job, output logic [R-1:0] expected);
    longint offset [0:5];
    longint x;
    longint y;

    for (int k = 0; k < 3; k++) begin
      x = CORNER_OFFSETS[index][2*k];
      y = CORNER_OFFSETS[index][2*k + 1];
      if (symmetry[0])
        x = 256 - x;
      if (symmetry[1])
        y = 256 - y;
      offset[2*k] = symmetry[2] ? y : x;
      offset[2*k + 1] = symmetry[2] ? x : y;
    end
    job = with_vertices(random_placement(), offset);
    expected = result_word(job, strap_row, strap_col, reference_coverage(job, strap_row, strap_col));
  endtask

  // RUNS
  task automatic run_vectors();
    logic [W-1:0] job;
    logic [R-1:0] expected;
    logic [12:0] model;
    int disagreements;

    cycle_limit = (job_count + CORNER_CASES * 8) * 16 * 8 + 16 * 400 + 1000;
    for (int s = 0; s < 16; s++) begin
      restart(s[3], s[2:0], 3);
      for (int index = 0; index < job_count; index++) begin
        send_vector(index, 0, 0);
        idle(7, 0, 0);
      end

      for (int index = 0; index < CORNER_CASES * 8; index++) begin
        corner_triangle(index / 8, index % 8, job, expected);
        send(job, expected);
        idle(7, 0, 0);
      end
      drain(0, 0);
    end

    // The random run trusts the bench reference, so it must agree with every vector.
    disagreements = 0;
    for (int index = 0; index < job_count; index++) begin
      for (int s = 0; s < 16; s++) begin
        model = reference_coverage(vector_job(index), s[3], s[2:0]);
        if (model !== vector_coverage(index, s[3], s[2:0])) begin
          disagreements++;
          if (disagreements <= 5)
            $display("ERROR job %0d strap %0d: vector coverage %0d, bench reference %0d",
                     index, s, vector_coverage(index, s[3], s[2:0]), model);
        end
      end
    end
    if (disagreements != 0)
      finish_fail($sformatf("the bench reference disagrees with the job vectors in %0d cases", disagreements));
  endtask

  task automatic run_latency();
    cycle_limit = 16 * 2000;
    for (int s = 0; s < 16; s++) begin
      restart(s[3], s[2:0], 2 + s % 3);
      for (int phase = 0; phase < 8; phase++) begin
        idle(phase, 100, 0);
        send_vector((s * 8 + phase) % job_count, 100, 0);
        drain(100, 0);
      end
      for (int gap = 8; gap < 16; gap++) begin
        send_vector((s * 8 + gap) % job_count, 0, 0);
        idle(gap - 1, 0, 0);
      end
      drain(0, 0);
    end
    if (latency < 0)
      finish_fail("latency was not measured");
    $display("FIGURE latency_cycles %0d", latency);
    if (latency > LATENCY_LIMIT)
      finish_fail($sformatf("latency %0d cycles exceeds %0d", latency, LATENCY_LIMIT));
  endtask

  task automatic run_stream();
    logic [3:0] straps [0:3];
    int jobs;
    int index;
    straps[0] = 4'h0;
    straps[1] = 4'h5;
    straps[2] = 4'hA;
    straps[3] = 4'hF;
    jobs = 400;
    cycle_limit = 4 * (jobs * 8 + 600);
    index = 0;
    for (int block = 0; block < 4; block++) begin
      restart(straps[block][3], straps[block][2:0], 3);
      if (latency < 0) begin
        send_vector(index % job_count, 0, 0);
        drain(0, 0);
        index++;
      end
      for (int j = 0; j < jobs; j++) begin
        send_vector(index % job_count, 100, 100);
        idle(7, 90, 100);
        index++;
      end
      drain(100, 100);
    end
  endtask

  task automatic run_reset();
    logic [W-1:0] job;
    logic [R-1:0] expected;
    int rounds;
    int offset;
    rounds = 0;
    restart(1'b0, 3'd3, 4);
    send_vector(0, 0, 0);
    drain(0, 0);
    cycle_limit = 200000;

    // Jobs, own ones too, and passing results arrive during every reset below and must leave nothing behind.
    reset_noise = 1'b1;

    for (int pass = 0; pass < 3; pass++) begin
      for (offset = 0; offset <= latency + 2; offset++) begin
        send_vector(random_below(job_count), 50, 80);
        idle(7 + random_below(3), 50, 80);
        send_vector(random_below(job_count), 50, 80);
        idle(offset, 50, 80);
        if (rounds % 9 == 8)
          restart(1'(random_below(2)), 3'(random_below(8)), 1 + random_below(4));
        else
          hold_reset(1 + random_below(4));
        rounds++;

        // first cycle out of reset
        if (chance(50)) begin
          variant_of_vector(random_below(job_count), job, expected);
          tick(1'b1, job, expected, 1'b0, 0, 0);
        end else begin
          send_vector(random_below(job_count), 0, 0);
        end
        idle(random_below(12), 50, 80);
        drain(50, 80);
      end
    end

    // A job cut off by a short reset must leave no result behind, so the lane stays idle
    // afterwards and no later job can take over the stages it had reached.
    for (offset = 0; offset <= latency + 2; offset++) begin
      for (int length = 1; length <= 3; length++) begin
        send_vector(random_below(job_count), 50, 80);
        idle(offset, 50, 80);
        hold_reset(length);
        rounds++;

        idle(latency + 16, 50, 80);
        send_vector(random_below(job_count), 50, 80);
        drain(50, 80);
      end
    end
    $display("reset rounds %0d", rounds);
  endtask

  task automatic run_random(input int blocks);
    logic [W-1:0] job;
    logic [R-1:0] expected;
    int vin_busy;
    int rin_busy;
    cycle_limit = blocks * 80 * 24 + 10000;
    for (int block = 0; block < blocks; block++) begin
      restart(1'(random_below(2)), 3'(random_below(8)), 1 + random_below(4));
      vin_busy = random_below(101);
      rin_busy = random_below(101);
      for (int j = 0; j < 80; j++) begin
        if (chance(60))
          variant_of_vector(random_below(job_count), job, expected);
        else
          new_triangle(job, expected);
        tick(1'b1, job, expected, 1'b0, vin_busy, rin_busy);
        idle(7 + (chance(50) ? 0 : random_below(12)), vin_busy, rin_busy);
      end
      drain(vin_busy, rin_busy);
    end
  endtask

  // MAIN
  initial begin : main
    logic [8*16-1:0] test_name;
    int seed;
    int file;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "vectors";
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ {32'h0, seed} ^ ({32'h0, seed} << 29);

    file = $fopen("tests/cases/lane_jobs.hex", "r");
    if (file == 0)
      finish_fail("cannot open tests/cases/lane_jobs.hex");
    $fclose(file);
    for (int i = 0; i <= MAX_JOBS; i++)
      vectors[i] = '0;
    $readmemh("tests/cases/lane_jobs.hex", vectors);
    job_count = int'(vectors[0][31:0]);
    if (job_count < 1 || job_count > MAX_JOBS)
      finish_fail($sformatf("job count %0d in tests/cases/lane_jobs.hex is out of range", job_count));
    $display("test %0s, %0d jobs, clock period %0.3f ns", test_name, job_count, period_ns);

    restart(1'b0, 3'd0, 4);
    case (test_name)
      "vectors": run_vectors();
      "latency": run_latency();
      "stream": run_stream();
      "reset": run_reset();
      "random": run_random(30);
      default: finish_fail($sformatf("unknown test %0s", test_name));
    endcase
    finish_pass();
  end

endmodule
