// Hop kernel testbench
module htr_hop_kernel_tb;
  import htr_pkg::*;

  localparam int INDEX = 3;
  localparam int REDUCE_STAGES = 6;
  localparam int MAX_VECTORS = 4096;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  // Context under test
  logic [ADDR_W-1:0] addr;
  logic [MAP_W-1:0] map;
  logic [CHAN_W-1:0] n;
  logic adapted;
  logic context_start;
  logic context_ready;
  logic [CHAN_W-1:0] modulus;
  logic [8:0] modulus_times_3;
  logic [9*CHAN_W-1:0] prefix;
  logic [4*CHAN_W-1:0] correction;
  logic [6:0] e_term;

  assign e_term = {addr[13], addr[11], addr[9], addr[7], addr[5], addr[3], addr[1]};

  htr_hop_context u_context (
    .clk(clk),
    .rst_n(rst_n),
    .start(context_start),
    .map(map),
    .n(n),
    .ready(context_ready),
    .modulus(modulus),
    .modulus_times_3(modulus_times_3),
    .prefix(prefix),
    .correction(correction)
  );

  // Reduce the hit clock and the offset
  logic [CLK_W-1:0] in_clkn;
  logic [CLK_W-1:0] in_offset;
  logic [CHAN_W-1:0] hit_rem_79;
  logic [CHAN_W-1:0] hit_rem_n;
  logic [CHAN_W-1:0] offset_rem_79;
  logic [CHAN_W-1:0] offset_rem_n;

  htr_clk_reduce #(
    .STAGES(REDUCE_STAGES)
  ) u_hit_reduce (
    .clk(clk),
    .x(in_clkn[27:7]),
    .add_e(1'b1),
    .e(e_term),
    .modulus(modulus),
    .modulus_times_3(modulus_times_3),
    .rem_79(hit_rem_79),
    .rem_n(hit_rem_n)
  );

  htr_clk_reduce #(
    .STAGES(REDUCE_STAGES)
  ) u_offset_reduce (
    .clk(clk),
    .x(in_offset[27:7]),
    .add_e(1'b0),
    .e(e_term),
    .modulus(modulus),
    .modulus_times_3(modulus_times_3),
    .rem_79(offset_rem_79),
    .rem_n(offset_rem_n)
  );

  // Kernel
  logic [CLK_W-1:0] hit_clkn;
  logic [CHAN_W-1:0] kernel_rem_79;
  logic [CHAN_W-1:0] kernel_rem_n;
  logic bank_swap;
  logic bank_predict;
  logic [CLK_W-1:0] load_offset;
  logic check_valid;
  logic check_start;
  logic [CHAN_W-1:0] check_chan;
  logic [CHAN_W-1:0] chan;
  logic [COUNT_W-1:0] result;
  logic [CLK_W-1:0] offset_out;
  logic [CHAN_W-1:0] rem_79_out;
  logic [CHAN_W-1:0] rem_n_out;

  htr_hop_kernel #(
    .INDEX(INDEX)
  ) dut (
    .clk(clk),
    .ctx_a(addr[27:23]),
    .ctx_b(addr[22:19]),
    .ctx_c({addr[8], addr[6], addr[4], addr[2], addr[0]}),
    .ctx_d(addr[18:10]),
    .ctx_map(map),
    .ctx_n(n),
    .ctx_adapted(adapted),
    .ctx_prefix(prefix),
    .ctx_correction(correction),
    .hit_clkn(hit_clkn),
    .hit_rem_79(kernel_rem_79),
    .hit_rem_n(kernel_rem_n),
    .bank_swap(bank_swap),
    .bank_predict(bank_predict),
    .check_valid(check_valid),
    .check_start(check_start),
    .check_chan(check_chan),
    .load_offset_shift(1'b1),
    .load_offset_in(load_offset),
    .load_offset_out(offset_out),
    .load_rem_shift(1'b1),
    .load_rem_79_in(offset_rem_79),
    .load_rem_n_in(offset_rem_n),
    .load_rem_79_out(rem_79_out),
    .load_rem_n_out(rem_n_out),
    .result_shift(1'b0),
    .result_in('0),
    .result_out(result),
    .chan(chan)
  );

  // Vectors of the current context
  logic [CLK_W-1:0] vector_clkn [MAX_VECTORS];
  logic [CLK_W-1:0] vector_offset [MAX_VECTORS];
  logic vector_predict [MAX_VECTORS];
  logic vector_match [MAX_VECTORS];
  logic [CHAN_W-1:0] vector_chan [MAX_VECTORS];

  int vector_count;
  int errors = 0;
  int checked = 0;
  int contexts = 0;
  int reduced = 0;

  // Wrap the hit side so the offset is loaded, swapped in, then used
  logic [CLK_W-1:0] clkn_delay [REDUCE_STAGES+2];
  logic [CHAN_W-1:0] rem_79_delay [2];
  logic [CHAN_W-1:0] rem_n_delay [2];
  logic [CLK_W-1:0] offset_delay [REDUCE_STAGES];

  always_ff @(posedge clk) begin
    clkn_delay[0] <= in_clkn;
    for (int i = 1; i < REDUCE_STAGES + 2; i++) begin
      clkn_delay[i] <= clkn_delay[i-1];
    end
    rem_79_delay[0] <= hit_rem_79;
    rem_79_delay[1] <= rem_79_delay[0];
    rem_n_delay[0] <= hit_rem_n;
    rem_n_delay[1] <= rem_n_delay[0];
    offset_delay[0] <= in_offset;
    for (int i = 1; i < REDUCE_STAGES; i++) begin
      offset_delay[i] <= offset_delay[i-1];
    end
  end

  assign load_offset = offset_delay[REDUCE_STAGES-1];
  assign hit_clkn = clkn_delay[REDUCE_STAGES+1];
  assign kernel_rem_79 = rem_79_delay[1];
  assign kernel_rem_n = rem_n_delay[1];

  // reference remainder of 16 x + e
  function automatic int ref_rem(input logic [20:0] x, input int e, input int m);
    longint value;
    value = 16 * longint'(x) + longint'(e);
    return int'(value % longint'(m));
  endfunction

  // Check the reducers against their definition
  logic [CLK_W-1:0] reduce_in_clkn [REDUCE_STAGES];
  logic [CLK_W-1:0] reduce_in_offset [REDUCE_STAGES];
  logic reduce_valid [REDUCE_STAGES];
  logic stream_valid;

  always_ff @(posedge clk) begin
    reduce_in_clkn[0] <= in_clkn;
    reduce_in_offset[0] <= in_offset;
    reduce_valid[0] <= stream_valid;
    for (int i = 1; i < REDUCE_STAGES; i++) begin
      reduce_in_clkn[i] <= reduce_in_clkn[i-1];
      reduce_in_offset[i] <= reduce_in_offset[i-1];
      reduce_valid[i] <= reduce_valid[i-1];
    end
  end

  always @(negedge clk) begin
    if (reduce_valid[REDUCE_STAGES-1]) begin
      reduced++;
      if (int'(hit_rem_79) != ref_rem(reduce_in_clkn[REDUCE_STAGES-1][27:7], int'(e_term), 79)
          || int'(offset_rem_79) != ref_rem(reduce_in_offset[REDUCE_STAGES-1][27:7], 0, 79)) begin
        errors++;
        $display("FAIL reduce mod 79: clkn %h offset %h", reduce_in_clkn[REDUCE_STAGES-1],
                 reduce_in_offset[REDUCE_STAGES-1]);
      end
      if (n >= 7'd20 && (int'(hit_rem_n) != ref_rem(reduce_in_clkn[REDUCE_STAGES-1][27:7], int'(e_term), int'(n))
          || int'(offset_rem_n) != ref_rem(reduce_in_offset[REDUCE_STAGES-1][27:7], 0, int'(n)))) begin
        errors++;
        $display("FAIL reduce mod %0d: clkn %h offset %h", n, reduce_in_clkn[REDUCE_STAGES-1],
                 reduce_in_offset[REDUCE_STAGES-1]);
      end
    end
  end

  // Run one context: stream its vectors one a cycle, then close the count
  task automatic run_context();
    int expected_count;
    int latency;
    expected_count = 0;
    latency = REDUCE_STAGES + 2 + 6;

    @(negedge clk);
    context_start = 1'b1;
    @(negedge clk);
    context_start = 1'b0;
    while (!context_ready) begin
      @(negedge clk);
    end

    for (int cycle = 0; cycle < vector_count + latency + 1; cycle++) begin
      // Present vector number cycle to the reducers
      stream_valid = cycle < vector_count;
      if (cycle < vector_count) begin
        in_clkn = vector_clkn[cycle];
        in_offset = vector_offset[cycle];
      end

      // Swap in the offset of vector cycle - REDUCE_STAGES - 1, or the prediction offset
      bank_swap = 1'b1;
      bank_predict = 1'b0;
      if (cycle >= REDUCE_STAGES + 1 && cycle - REDUCE_STAGES - 1 < vector_count
          && vector_predict[cycle-REDUCE_STAGES-1]) begin
        bank_swap = 1'b0;
        bank_predict = 1'b1;
      end

      // Present the check of vector cycle - latency, and close the count after the last
      check_valid = 1'b0;
      check_start = 1'b0;
      check_chan = '0;
      if (cycle >= latency && cycle - latency < vector_count) begin
        check_valid = 1'b1;
        check_start = cycle == latency;
        check_chan = vector_match[cycle-latency] ? vector_chan[cycle-latency] : vector_chan[cycle-latency] ^ 7'h01;
        if (vector_match[cycle-latency]) begin
          expected_count++;
        end
      end else if (cycle == vector_count + latency) begin
        check_start = 1'b1;
      end

      // Compare the channel of vector cycle - latency
      if (cycle >= latency && cycle - latency < vector_count) begin
        checked++;
        if (chan != vector_chan[cycle-latency]) begin
          errors++;
          if (errors < 20) begin
            $display("FAIL channel: addr %h n %0d adapted %0d clkn %h offset %h predict %0d: got %0d, expected %0d",
                     addr, n, adapted, vector_clkn[cycle-latency], vector_offset[cycle-latency],
                     vector_predict[cycle-latency], chan, vector_chan[cycle-latency]);
          end
        end
      end
      @(negedge clk);
    end

    stream_valid = 1'b0;
    check_start = 1'b0;
    if (int'(result) != expected_count) begin
      errors++;
      $display("FAIL count: addr %h n %0d: got %0d, expected %0d", addr, n, result, expected_count);
    end
  endtask

  // Read the vector file context by context
  initial begin
    string path;
    int fd;
    int kind;
    int code;
    logic [63:0] field_a;
    logic [127:0] field_b;
    logic [63:0] field_c;
    logic [63:0] field_d;
    logic [63:0] field_e;
    int last_n;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "FAIL: no +vectors=FILE");
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "FAIL: cannot open %s", path);
    end

    context_start = 1'b0;
    stream_valid = 1'b0;
    in_clkn = '0;
    in_offset = '0;
    bank_swap = 1'b1;
    bank_predict = 1'b0;
    check_valid = 1'b0;
    check_start = 1'b0;
    check_chan = '0;
    addr = '0;
    map = '0;
    n = '0;
    adapted = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    vector_count = 0;
    last_n = -1;
    while (1) begin
      code = $fscanf(fd, "%d", kind);
      if (code != 1) begin
        break;
      end
      if (kind == 0) begin
        code = $fscanf(fd, "%h %h %h %h", field_a, field_b, field_c, field_d);
        addr = field_a[ADDR_W-1:0];
        map = field_b[MAP_W-1:0];
        n = field_c[CHAN_W-1:0];
        adapted = field_d[0];
        vector_count = 0;
      end else if (kind == 1) begin
        code = $fscanf(fd, "%h %h %h %h %h", field_a, field_b, field_c, field_d, field_e);
        if (vector_count >= MAX_VECTORS) begin
          $fatal(1, "FAIL: too many vectors in one context");
        end
        vector_clkn[vector_count] = field_a[CLK_W-1:0];
        vector_offset[vector_count] = field_b[CLK_W-1:0];
        vector_predict[vector_count] = field_c[0];
        vector_match[vector_count] = field_d[0];
        vector_chan[vector_count] = field_e[CHAN_W-1:0];
        vector_count++;
      end else begin
        run_context();
        contexts++;
        if (int'(n) != last_n || contexts % 16 == 0) begin
          $display("context %0d: n %0d adapted %0d, %0d channels checked, %0d errors", contexts, n, adapted,
                   checked, errors);
          last_n = int'(n);
        end
      end
    end
    $fclose(fd);

    $display("%0d contexts, %0d channels, %0d remainder pairs checked, %0d errors", contexts, checked, reduced,
             errors);
    if (errors != 0 || checked == 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
