// Drives bank_score with the model's score vectors and checks every token's outputs and latency.
module bank_score_tb;

  import attn_pkg::*;

  localparam int RESET_CYCLES = 16;

  // Latencies are read from the design so that a change there is caught by
  // the latency check rather than copied here.
  int score_latency   = u_score.SCORE_LAT;
  int convert_latency = u_score.CONVERT_LAT;
  int flag_delay      = u_score.FLAG_DELAY;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   k_valid = 1'b0;
  logic [CHUNK_IDX_W-1:0] k_chunk = '0;
  logic [CHUNK_W-1:0]     k_data = '0;
  logic [CHUNK_W-1:0]     q_data = '0;
  logic                   k_first = 1'b0;
  logic                   k_last = 1'b0;
  logic                   p_valid;
  logic [31:0]            p_value;
  logic [31:0]            p_shift;
  logic                   p_first;
  logic                   p_last;
  logic                   ml_valid;
  logic [31:0]            ml_m;
  logic [31:0]            ml_l;

  bank_score u_score (
    .clk      (clk),
    .rst_n    (rst_n),
    .k_valid  (k_valid),
    .k_chunk  (k_chunk),
    .k_data   (k_data),
    .q_data   (q_data),
    .k_first  (k_first),
    .k_last   (k_last),
    .p_valid  (p_valid),
    .p_value  (p_value),
    .p_shift  (p_shift),
    .p_first  (p_first),
    .p_last   (p_last),
    .ml_valid (ml_valid),
    .ml_m     (ml_m),
    .ml_l     (ml_l)
  );

  always #1 clk = !clk;

  // VECTORS
  // A line: case, first, last, q, k, score, x, p, D, m, l
  logic [15:0]  vector_case  [$];
  logic         vector_first [$];
  logic         vector_last  [$];
  logic [511:0] vector_q     [$];
  logic [511:0] vector_k     [$];
  logic [31:0]  vector_score [$];
  logic [31:0]  vector_x     [$];
  logic [31:0]  vector_p     [$];
  logic [31:0]  vector_shift [$];
  logic [31:0]  vector_m     [$];
  logic [31:0]  vector_l     [$];

  task automatic load_vectors(input string path);
    int           file;
    int           fields;
    logic [15:0]  case_id;
    logic [3:0]   first;
    logic [3:0]   last;
    logic [511:0] q;
    logic [511:0] k;
    logic [31:0]  score;
    logic [31:0]  x;
    logic [31:0]  p;
    logic [31:0]  shift;
    logic [31:0]  m;
    logic [31:0]  l;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h\n",
                       case_id, first, last, q, k, score, x, p, shift, m, l);
      if (fields == 11) begin
        vector_case.push_back(case_id);
        vector_first.push_back(first[0]);
        vector_last.push_back(last[0]);
        vector_q.push_back(q);
        vector_k.push_back(k);
        vector_score.push_back(score);
        vector_x.push_back(x);
        vector_p.push_back(p);
        vector_shift.push_back(shift);
        vector_m.push_back(m);
        vector_l.push_back(l);
      end else if (fields > 0) begin
        $display("FAIL malformed line %0d in %s", vector_case.size() + 1, path);
        $finish;
      end
    end
    $fclose(file);
  endtask

  // SCOREBOARD
  // Tokens are checked in launch order at three points: the FP32 score, x and
  // the outputs. A launch is the cycle of a token's last chunk.
  int cycle = 0;
  int errors = 0;
  int checked = 0;
  int dropped = 0;
  int launch_cycle [$];
  int launch_token [$];
  int score_token  [$];
  int x_token      [$];

  task automatic fail(input string message);
    if (errors < 20) begin
      $display("FAIL %s", message);
    end
    errors++;
  endtask

  always @(posedge clk) begin
    int token;
    int launched;
    cycle <= cycle + 1;

    if (!rst_n) begin
      dropped += launch_cycle.size();
      launch_cycle.delete();
      launch_token.delete();
      score_token.delete();
      x_token.delete();
    end else begin
      // internal stages
      if (u_score.valid_delay[convert_latency-1]) begin
        token = score_token.pop_front();
        if (u_score.score_fp32 !== vector_score[token]) begin
          fail($sformatf("token %0d case %0d score %08x, want %08x", token, vector_case[token],
                         u_score.score_fp32, vector_score[token]));
        end
      end
      if (u_score.valid_delay[flag_delay-1]) begin
        token = x_token.pop_front();
        if (u_score.x !== vector_x[token]) begin
          fail($sformatf("token %0d case %0d x %08x, want %08x", token, vector_case[token],
                         u_score.x, vector_x[token]));
        end
      end

      // outputs
      if (p_valid) begin
        if (launch_cycle.size() == 0) begin
          fail($sformatf("p_valid with no token in flight, cycle %0d", cycle));
        end else begin
          launched = launch_cycle.pop_front();
          token    = launch_token.pop_front();
          checked++;
          if (cycle - launched != score_latency) begin
            fail($sformatf("token %0d p_valid after %0d cycles, want %0d", token, cycle - launched, score_latency));
          end
          if (p_value !== vector_p[token] || p_shift !== vector_shift[token]) begin
            fail($sformatf("token %0d case %0d p %08x D %08x, want p %08x D %08x", token, vector_case[token],
                           p_value, p_shift, vector_p[token], vector_shift[token]));
          end
          if (p_first !== vector_first[token] || p_last !== vector_last[token]) begin
            fail($sformatf("token %0d first %b last %b, want %b %b", token, p_first, p_last,
                           vector_first[token], vector_last[token]));
          end
          if (ml_l !== vector_l[token]) begin
            fail($sformatf("token %0d case %0d l %08x, want %08x", token, vector_case[token],
                           ml_l, vector_l[token]));
          end
          if (ml_valid !== vector_last[token]) begin
            fail($sformatf("token %0d ml_valid %b, want %b", token, ml_valid, vector_last[token]));
          end
          if (vector_last[token] && ml_m !== vector_m[token]) begin
            fail($sformatf("token %0d case %0d m %08x, want %08x", token, vector_case[token],
                           ml_m, vector_m[token]));
          end
        end
      end else if (ml_valid) begin
        fail($sformatf("ml_valid without p_valid, cycle %0d", cycle));
      end
      if (launch_cycle.size() > 0 && cycle - launch_cycle[0] > score_latency) begin
        fail($sformatf("token %0d has no p_valid after %0d cycles", launch_token[0], score_latency));
        void'(launch_cycle.pop_front());
        void'(launch_token.pop_front());
      end
    end
  end

  // EXP2 TABLE
  // Every entry is compared with the model's table, since a pass reaches
  // only the entries that its fractions select.
  task automatic check_table(input string directory);
    logic [23:0] table_t [64];
    logic [22:0] table_s [64];
    logic [46:0] entry;
    $readmemh({directory, "/exp2_t.hex"}, table_t);
    $readmemh({directory, "/exp2_s.hex"}, table_s);
    for (int index = 0; index < 64; index++) begin
      entry = u_score.u_softmax.exp2_entry(6'(index));
      if (entry !== {table_t[index], table_s[index]}) begin
        fail($sformatf("exp2 entry %0d is T %06x S %06x, want %06x %06x", index, entry[46:23], entry[22:0],
                       table_t[index], table_s[index]));
      end
    end
  endtask

  // STIMULUS
  int bubble_percent = 30;
  int reset_at = -1;
  int sent = 0;

  // Inputs change on the falling edge to keep clear of the sampling edge.
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      k_valid = 1'b0;
      k_chunk = k_chunk + 1'b1;
      k_data  = ~k_data;
    end
  endtask

  task automatic drive_chunk(input int token, input int chunk);
    k_valid = 1'b1;
    k_chunk = CHUNK_IDX_W'(chunk);
    k_data  = vector_k[token][CHUNK_W*chunk +: CHUNK_W];
    q_data  = vector_q[token][CHUNK_W*chunk +: CHUNK_W];
    k_first = vector_first[token];
    k_last  = vector_last[token];
    if (chunk == CHUNKS - 1) begin
      launch_cycle.push_back(cycle);
      launch_token.push_back(token);
      score_token.push_back(token);
      x_token.push_back(token);
      sent++;
    end
  endtask

  // Sends chunks start_chunk to end_chunk of one token, with random bubbles
  // that carry junk data.
  task automatic send_chunks(input int token, input int start_chunk, input int end_chunk);
    for (int chunk = start_chunk; chunk <= end_chunk; chunk++) begin
      while ($urandom_range(99) < bubble_percent) begin
        idle(1);
      end
      @(negedge clk);
      drive_chunk(token, chunk);
    end
  endtask

  initial begin
    string path;
    string tables;
    int    token;
    int    restart;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "score.hex";
    end
    void'($value$plusargs("bubble_percent=%d", bubble_percent));
    void'($value$plusargs("reset_at=%d", reset_at));
    load_vectors(path);
    if (!$value$plusargs("tables=%s", tables)) begin
      tables = ".";
      for (int index = path.len() - 1; index > 0; index--) begin
        if (path[index] == "/") begin
          tables = path.substr(0, index - 1);
          break;
        end
      end
    end
    check_table(tables);
    $display("INFO %0d tokens from %s, LANES %0d, SCORE_LAT %0d", vector_case.size(), path, LANES, score_latency);

    idle(RESET_CYCLES);
    rst_n = 1'b1;
    idle(2);

    token = 0;
    while (token < vector_case.size()) begin
      if (token == reset_at) begin
        // Reset in the middle of the token, then replay its whole pass
        send_chunks(token, 0, CHUNKS / 2);
        @(negedge clk);
        rst_n   = 1'b0;
        k_valid = 1'b0;
        idle(RESET_CYCLES - 1);
        restart = token;
        while (!vector_first[restart]) begin
          restart--;
        end
        $display("INFO reset during token %0d, replaying from token %0d", token, restart);
        reset_at = -1;
        token = restart;

        // The replay starts in the first cycle after the reset
        @(negedge clk);
        rst_n = 1'b1;
        drive_chunk(token, 0);
        send_chunks(token, 1, CHUNKS - 1);
        token++;
        continue;
      end
      send_chunks(token, 0, CHUNKS - 1);
      token++;
    end
    idle(score_latency + 4);

    if (launch_cycle.size() != 0) begin
      fail($sformatf("%0d tokens never reached p_valid", launch_cycle.size()));
    end
    if (checked + dropped != sent) begin
      fail($sformatf("checked %0d tokens and dropped %0d at reset, sent %0d", checked, dropped, sent));
    end
    if (errors == 0) begin
      $display("PASS bank_score %0d tokens, LANES %0d, SCORE_LAT %0d, bubbles %0d%%", checked, LANES,
               score_latency, bubble_percent);
      $finish;
    end else begin
      $display("FAIL bank_score %0d errors in %0d tokens", errors, checked);
      $fatal(1);
    end
  end

endmodule
