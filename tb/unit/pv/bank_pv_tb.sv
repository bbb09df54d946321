module bank_pv_tb;

  import attn_pkg::*;

  localparam int RD_LAT    = 3;
  localparam int DONE_LAT  = 6;                 // last chunk to pass_done
  localparam int WRITE_LAT = 6;                 // chunk to its accumulator write edge
  localparam int P_DEPTH   = 8;

  logic clk;
  logic rst_n;

  logic                   p_valid;
  logic [31:0]            p_value;
  logic [31:0]            p_shift;
  logic                   p_first;
  logic                   p_last;
  logic                   v_valid;
  logic [CHUNK_IDX_W-1:0] v_chunk;
  logic [CHUNK_W-1:0]     v_data;
  logic [SLOT_W-1:0]      v_slot;
  logic                   rd_valid;
  logic [SLOT_W-1:0]      rd_slot;
  logic [CHUNK_IDX_W-1:0] rd_chunk;
  logic                   rd_data_valid;
  logic [PART_W-1:0]      rd_data;
  logic                   pass_done;
  logic [SLOT_W-1:0]      pass_done_slot;
  logic                   mbist_en;
  logic                   mbist_we;
  logic                   mbist_re;
  logic [7:0]             mbist_addr;
  logic                   mbist_data;
  logic                   mbist_checker;
  logic                   mbist_err;

  bank_pv dut (.*);

  initial clk = 1'b0;
  always #1 clk = !clk;

  // VECTORS
  typedef struct {
    int          pass_id;
    bit          first;
    bit          last;
    logic [31:0] p;
    logic [31:0] shift;
    logic [511:0]  v;
    logic [2047:0] acc;
  } row_t;

  row_t rows [$];
  int   pass_count;

  task automatic load_vectors(input string path);
    int          file;
    logic [15:0] case_id;
    logic [3:0]  first;
    logic [3:0]  last;
    logic [31:0] p;
    logic [31:0] shift;
    logic [511:0]  v;
    logic [2047:0] acc;
    row_t        row;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $fatal(1);
    end
    pass_count = 0;
    while ($fscanf(file, "%h %h %h %h %h %h %h", case_id, first, last, p, shift, v, acc) == 7) begin
      if (first[0]) begin
        pass_count++;
      end
      row.pass_id = pass_count - 1;
      row.first   = first[0];
      row.last    = last[0];
      row.p       = p;
      row.shift   = shift;
      row.v       = v;
      row.acc     = acc;
      rows.push_back(row);
    end
    $fclose(file);
    if (rows.size() == 0 || !rows[0].first || !rows[rows.size()-1].last) begin
      $display("FAIL %s holds no complete pass", path);
      $fatal(1);
    end
  endtask

  function automatic logic [PART_W-1:0] expected_chunk(input int row, input int chunk);
    return rows[row].acc[PART_W*chunk +: PART_W];
  endfunction

  // SETTINGS
  bit checked_mode;                             // read every row back before the next token
  int bubble_percent;
  int readout_percent;
  int lead_max;
  int reset_at;
  bit collide;

  // SCOREBOARD
  typedef struct {
    int                slot;
    int                chunk;
    int                row;
    logic [PART_W-1:0] value;
  } readout_t;

  typedef struct {
    longint            due;
    int                row;
    int                chunk;
    logic [PART_W-1:0] value;
  } inflight_t;

  typedef struct {
    int     slot;
    int     row;
    longint due;
  } pass_end_t;

  readout_t  readout_queue [$];
  inflight_t inflight [$];
  pass_end_t pass_ends [$];
  int        errors;
  longint    cycle;
  int        reads_checked;
  int        rows_checked;
  int        passes_done;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // ACCUMULATOR MAP
  // A finished pass is looked up in the macros at the addresses of the
  // accumulator map, which the read-out alone would not show.
  function automatic logic [63:0] macro_word(input int macro, input int address);
    case (macro)
      0:       return dut.u_acc.g_macro[0].u_rf.u_macro.memory[address];
      1:       return dut.u_acc.g_macro[1].u_rf.u_macro.memory[address];
      2:       return dut.u_acc.g_macro[2].u_rf.u_macro.memory[address];
      default: return dut.u_acc.g_macro[3].u_rf.u_macro.memory[address];
    endcase
  endfunction

  task automatic check_map(input int slot, input int row);
    int macro;
    int address;
    for (int c = 0; c < CHUNKS; c++) begin
      for (int w = 0; w < PART_W / 64; w++) begin
        if (LANES == 8) begin
          macro   = w;
          address = slot * 8 + c;
        end else begin
          macro   = (slot / 4) * 2 + w;
          address = (slot % 4) * 16 + c;
        end
        if (macro_word(macro, address) !== expected_chunk(row, c)[64*w +: 64]) begin
          fail($sformatf("slot %0d chunk %0d not found in macro %0d address %0d", slot, c, macro, address));
        end
      end
    end
  endtask

  // Outputs are sampled on the falling edge, where they hold the values of the cycle.
  task automatic monitor();
    inflight_t read;
    pass_end_t expected;

    if (rd_data_valid) begin
      if (inflight.size() == 0) begin
        fail("rd_data_valid with no read-out outstanding");
      end else begin
        read = inflight.pop_front();
        if (read.due != cycle) begin
          fail($sformatf("read-out data %0d cycles late", cycle - read.due));
        end
        if (rd_data !== read.value) begin
          fail($sformatf("row %0d chunk %0d: got %h expected %h", read.row, read.chunk, rd_data, read.value));
        end
        reads_checked++;
      end
    end
    if (inflight.size() != 0 && inflight[0].due < cycle) begin
      fail("read-out data missing");
      void'(inflight.pop_front());
    end

    if (pass_done) begin
      if (pass_ends.size() == 0) begin
        fail("pass_done with no pass running");
      end else begin
        expected = pass_ends.pop_front();
        if (pass_done_slot != SLOT_W'(expected.slot)) begin
          fail($sformatf("pass_done_slot %0d, expected %0d", pass_done_slot, expected.slot));
        end
        if (expected.due != cycle) begin
          fail($sformatf("pass_done at %0d, expected %0d", cycle, expected.due));
        end
        passes_done++;
        check_map(expected.slot, expected.row);
        if (!checked_mode) begin
          for (int c = 0; c < CHUNKS; c++) begin
            readout_queue.push_back('{slot: expected.slot, chunk: c, row: expected.row,
                                      value: expected_chunk(expected.row, c)});
          end
        end
      end
    end
    if (pass_ends.size() != 0 && pass_ends[0].due < cycle) begin
      fail("pass_done missing");
      void'(pass_ends.pop_front());
    end
  endtask

  task automatic idle_inputs();
    p_valid  = 1'b0;
    p_value  = 'x;
    p_shift  = 'x;
    p_first  = 1'b0;
    p_last   = 1'b0;
    v_valid  = 1'b0;
    v_chunk  = 'x;
    v_data   = 'x;
    v_slot   = 'x;
    rd_valid = 1'b0;
    rd_slot  = 'x;
    rd_chunk = 'x;
  endtask

  // STREAM DRIVER
  // Every row is sent in order. Passes take slots in turn, and a slot is
  // reused only once the pass before has been read out.
  task automatic run_stream();
    int     next_p;
    int     token;
    int     chunk;
    int     queued;
    int     lead;
    int     slot_owner [SLOTS];
    int     slot_reads [SLOTS];
    longint pushed_at [$];
    longint sent_at [];
    int     check_row;
    bit     readout_waiting;
    bit     send;

    next_p    = 0;
    token     = 0;
    chunk     = 0;
    queued    = 0;
    check_row = -1;
    sent_at   = new[CHUNKS];
    for (int s = 0; s < SLOTS; s++) begin
      slot_owner[s] = -1;
      slot_reads[s] = 0;
    end
    lead = 1 + $urandom_range(lead_max - 1);

    while (token < rows.size() || readout_queue.size() != 0 || inflight.size() != 0 || pass_ends.size() != 0) begin
      @(negedge clk);
      cycle++;
      monitor();
      idle_inputs();

      if (reset_at > 0 && cycle == reset_at) begin
        rst_n = 1'b0;
        repeat (16) begin
          @(negedge clk);
          cycle++;
        end
        rst_n = 1'b1;
        // Drop the running pass and restart the stream at the next pass.
        readout_queue.delete();
        inflight.delete();
        pass_ends.delete();
        while (token < rows.size() && !rows[token].first) begin
          token++;
        end
        next_p = token;
        queued = 0;
        chunk  = 0;
        pushed_at.delete();
        for (int s = 0; s < SLOTS; s++) begin
          slot_owner[s] = -1;
          slot_reads[s] = 0;
        end
        check_row = -1;
        $display("NOTE reset at cycle %0d, restarting at row %0d", reset_at, token);
        continue;
      end

      // p ahead of its token, within the queue depth
      if (next_p < rows.size() && queued < P_DEPTH && next_p < token + lead && $urandom_range(99) < 70) begin
        p_valid = 1'b1;
        p_value = rows[next_p].p;
        p_shift = rows[next_p].shift;
        p_first = rows[next_p].first;
        p_last  = rows[next_p].last;
        pushed_at.push_back(cycle);
        next_p++;
        queued++;
        lead = 1 + $urandom_range(lead_max - 1);
      end

      // read-out in a bubble
      readout_waiting = (readout_queue.size() != 0);

      send = 1'b0;
      if (token < rows.size() && check_row < 0 && pushed_at.size() != 0 && pushed_at[0] < cycle) begin
        if (chunk != 0 || slot_owner[rows[token].pass_id % SLOTS] < 0
            || slot_owner[rows[token].pass_id % SLOTS] == rows[token].pass_id) begin
          send = ($urandom_range(99) >= bubble_percent);
          if (readout_waiting && $urandom_range(99) < readout_percent) begin
            send = 1'b0;
          end
        end
      end

      if (send) begin
        v_valid = 1'b1;
        v_chunk = CHUNK_IDX_W'(chunk);
        v_data  = rows[token].v[CHUNK_W*chunk +: CHUNK_W];
        v_slot  = SLOT_W'(rows[token].pass_id % SLOTS);
        slot_owner[rows[token].pass_id % SLOTS] = rows[token].pass_id;
        sent_at[chunk] = cycle;
        chunk++;
        if (chunk == CHUNKS) begin
          void'(pushed_at.pop_front());
          queued--;
          if (rows[token].last) begin
            pass_ends.push_back('{slot: rows[token].pass_id % SLOTS, row: token, due: cycle + DONE_LAT});
          end
          if (checked_mode) begin
            // Reading the last chunk first puts its read one cycle after its write.
            check_row = token;
            for (int c = CHUNKS - 1; c >= 0; c--) begin
              readout_queue.push_back('{slot: rows[token].pass_id % SLOTS, chunk: c, row: token,
                                        value: expected_chunk(token, c)});
            end
          end
          token++;
          chunk = 0;
        end
      end else if (readout_queue.size() != 0) begin
        // A read-out of a word waits for the word's own write.
        if (!checked_mode || cycle >= sent_at[readout_queue[0].chunk] + WRITE_LAT - 1
            || (collide && cycle >= sent_at[readout_queue[0].chunk] + WRITE_LAT - 2)) begin
          readout_t read;
          read = readout_queue.pop_front();
          rd_valid = 1'b1;
          rd_slot  = SLOT_W'(read.slot);
          rd_chunk = CHUNK_IDX_W'(read.chunk);
          inflight.push_back('{due: cycle + RD_LAT, row: read.row, chunk: read.chunk, value: read.value});
          if (checked_mode && read.chunk == 0) begin
            rows_checked++;
          end
          if (!checked_mode) begin
            slot_reads[read.slot]++;
            if (slot_reads[read.slot] == CHUNKS) begin
              slot_reads[read.slot] = 0;
              slot_owner[read.slot] = -1;
            end
          end
        end
      end

      if (checked_mode && check_row >= 0 && readout_queue.size() == 0) begin
        if (rows[check_row].last) begin
          slot_owner[rows[check_row].pass_id % SLOTS] = -1;
        end
        check_row = -1;
      end

      if (cycle > 64 * CHUNKS * rows.size() + 10000) begin
        fail("stream did not finish");
        break;
      end
    end
    repeat (2 * DONE_LAT) begin
      @(negedge clk);
      cycle++;
      monitor();
    end
  endtask

  // MBIST
  // Each background is written to every address and checked in the macros
  // against the pattern rule, then read back through the compare. Writes
  // beyond the 64 words must change nothing. A bit of one macro is flipped
  // before one read, which must give exactly one mbist_err pulse two cycles
  // after that read.
  function automatic logic [63:0] pattern_word(input int address, input bit background, input bit checkerboard);
    logic [63:0] word;
    for (int b = 0; b < 64; b++) begin
      word[b] = background ^ (checkerboard & (address[0] ^ b[0]));
    end
    return word;
  endfunction

  task automatic mbist_cycle();
    @(negedge clk);
    cycle++;
    mbist_we = 1'b0;
    mbist_re = 1'b0;
  endtask

  task automatic run_mbist();
    int     err_count;
    int     expected_count;
    longint fault_read;
    bit     checkerboard;
    bit     background;

    idle_inputs();
    mbist_en       = 1'b1;
    err_count      = 0;
    expected_count = 0;
    fault_read     = -1;
    for (int pattern = 0; pattern < 4; pattern++) begin
      checkerboard = pattern[1];
      background   = pattern[0];
      for (int address = 0; address < 64; address++) begin
        mbist_cycle();
        err_count += int'(mbist_err);
        mbist_we      = 1'b1;
        mbist_addr    = 8'(address);
        mbist_data    = background;
        mbist_checker = checkerboard;
      end
      for (int address = 64; address < 256; address++) begin
        mbist_cycle();
        err_count += int'(mbist_err);
        mbist_we      = 1'b1;
        mbist_addr    = 8'(address);
        mbist_data    = !background;
      end
      mbist_cycle();
      for (int m = 0; m < ACC_MACROS; m++) begin
        for (int address = 0; address < 64; address++) begin
          if (macro_word(m, address) !== pattern_word(address, background, checkerboard)) begin
            fail($sformatf("macro %0d address %0d holds %h after MBIST write", m, address, macro_word(m, address)));
          end
        end
      end
      if (pattern == 2) begin
        dut.u_acc.g_macro[2].u_rf.u_macro.memory[9][33] = !dut.u_acc.g_macro[2].u_rf.u_macro.memory[9][33];
        expected_count = 1;
      end
      for (int address = 0; address < 256; address++) begin
        mbist_cycle();
        if (mbist_err) begin
          err_count++;
          if (cycle != fault_read + 2) begin
            fail($sformatf("mbist_err at %0d, fault read at %0d", cycle, fault_read));
          end
        end
        mbist_re      = 1'b1;
        mbist_addr    = 8'(address);
        mbist_data    = background;
        mbist_checker = checkerboard;
        if (pattern == 2 && address == 9) begin
          fault_read = cycle;
        end
      end
      repeat (4) begin
        mbist_cycle();
        err_count += int'(mbist_err);
      end
    end
    mbist_en = 1'b0;
    if (err_count != expected_count) begin
      fail($sformatf("%0d mbist_err pulses, expected %0d", err_count, expected_count));
    end
  endtask

  // MAIN
  initial begin
    string path;
    string mode;

    errors        = 0;
    cycle         = 0;
    reads_checked = 0;
    rows_checked  = 0;
    passes_done   = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL no +vectors= file");
      $fatal(1);
    end
    if (!$value$plusargs("mode=%s", mode)) begin
      mode = "checked";
    end
    if (!$value$plusargs("bubble=%d", bubble_percent)) begin
      bubble_percent = 20;
    end
    if (!$value$plusargs("readout=%d", readout_percent)) begin
      readout_percent = 30;
    end
    if (!$value$plusargs("lead=%d", lead_max)) begin
      lead_max = 5;
    end
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = 0;
    end
    collide      = $test$plusargs("collide");
    checked_mode = (mode != "stream");
    load_vectors(path);

    idle_inputs();
    mbist_en      = 1'b0;
    mbist_we      = 1'b0;
    mbist_re      = 1'b0;
    mbist_addr    = '0;
    mbist_data    = 1'b0;
    mbist_checker = 1'b0;
    rst_n         = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;

    if (mode == "mbist") begin
      run_mbist();
    end else begin
      run_stream();
    end

    if (errors != 0) begin
      $display("FAIL bank_pv %s: %0d errors", mode, errors);
      $fatal(1);
    end
    if (mode != "mbist" && (reads_checked == 0 || passes_done == 0)) begin
      $display("FAIL bank_pv %s: nothing was checked", mode);
      $fatal(1);
    end
    $display("PASS bank_pv %s LANES=%0d: %0d rows, %0d passes done, %0d rows read back, %0d read-outs, %0d cycles",
             mode, LANES, rows.size(), passes_done, rows_checked, reads_checked, cycle);
    $finish;
  end

endmodule
