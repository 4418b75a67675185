module iecc_sched_model
  import iecc_ref_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         sch_req_valid,
  output logic         sch_req_ready,
  input  logic         sch_req_write,
  input  logic [29:0]  sch_req_addr,
  input  logic [7:0]   sch_req_tag,
  input  logic [3:0]   sch_req_order,
  input  logic         sch_req_first,
  input  logic         sch_req_par,

  input  logic         sch_wd_valid,
  output logic         sch_wd_ready,
  input  logic [255:0] sch_wd_data,
  input  logic [31:0]  sch_wd_mask,
  input  logic         sch_wd_last,
  input  logic [31:0]  sch_wd_datapar,
  input  logic         sch_wd_ctlpar,

  output logic         sch_rd_valid,
  input  logic         sch_rd_ready,
  output logic [255:0] sch_rd_data,
  output logic [7:0]   sch_rd_tag,
  output logic         sch_rd_beat,
  output logic [31:0]  sch_rd_datapar,
  output logic         sch_rd_ctlpar
);

  // SETTINGS

  int  latency = 120;
  int  extra_latency = 0;         // random extra cycles, up to this
  int  check_latency = 0;         // extra cycles for check-line reads
  bit  prompt_valid = 0;          // a line whose check-line read has no extra cycles
  bit [29:0] prompt_line = 0;
  longint prompt_due = 0;         // and whose old-line read returns in this cycle
  int  prompt_beat_gap = 0;       // with its beats this many cycles apart
  int  fill_beat_gap = 0;         // cycles between the two beats of a check-line read
  bit  adversarial = 0;           // random return order and bubbles
  int  req_ready_percent = 100;
  bit  req_ready_alternate = 0;   // ready in every second cycle only
  int  req_ready_phase = 0;       // cycle parity of those cycles, counted from reset release
  int  wd_ready_percent = 100;
  bit  wd_hold = 0;
  bit  allow_any_address = 0;

  // Parity flips on the next returned beat of one line.
  bit        inject_armed = 0;
  bit [29:0] inject_line = 0;
  bit [31:0] inject_datapar = 0;
  bit        inject_ctlpar = 0;

  // SAMPLED OUTPUTS

  logic         s_req_valid;
  logic         s_req_write;
  logic [29:0]  s_req_addr;
  logic [7:0]   s_req_tag;
  logic [3:0]   s_req_order;
  logic         s_req_first;
  logic         s_req_par;
  logic         s_wd_valid;
  logic [255:0] s_wd_data;
  logic [31:0]  s_wd_mask;
  logic         s_wd_last;
  logic [31:0]  s_wd_datapar;
  logic         s_wd_ctlpar;
  logic         s_rd_ready;
  logic         s_rst_n;

  always @(negedge clk) begin
    s_req_valid  <= sch_req_valid;
    s_req_write  <= sch_req_write;
    s_req_addr   <= sch_req_addr;
    s_req_tag    <= sch_req_tag;
    s_req_order  <= sch_req_order;
    s_req_first  <= sch_req_first;
    s_req_par    <= sch_req_par;
    s_wd_valid   <= sch_wd_valid;
    s_wd_data    <= sch_wd_data;
    s_wd_mask    <= sch_wd_mask;
    s_wd_last    <= sch_wd_last;
    s_wd_datapar <= sch_wd_datapar;
    s_wd_ctlpar  <= sch_wd_ctlpar;
    s_rd_ready   <= sch_rd_ready;
    s_rst_n      <= rst_n;
  end

  // STATE

  typedef struct packed {
    bit [29:0]  line;
    bit [7:0]   tag;
    bit [3:0]   order;
    bit         first;
    longint     due;
    bit         ready;
    bit [511:0] data;
    int         wait_seq;
    bit         sent_first;
    longint     second_due;
  } read_entry_t;

  typedef struct packed {
    bit [29:0] line;
    int        seq;
  } write_entry_t;

  read_entry_t  reads [int];
  int           order_queue [16][$];
  int           waiting [$];
  int           next_read = 0;

  write_entry_t write_queue [$];
  int           write_beat = 0;
  bit [511:0]   write_data = 0;
  bit [63:0]    write_mask = 0;
  int           next_write_seq = 0;
  int           done_write_seq = -1;
  int           line_last_seq [bit [29:0]];

  bit           presenting = 0;
  int           present_read = 0;
  bit           present_beat = 0;

  // Statistics read by the tests
  longint       rd_beat_cycle [bit [30:0]];
  longint       data_write_cycles [$];
  bit [29:0]    data_write_lines [$];
  bit           watch_first = 0;         // note the next request and write beat
  longint       first_req_cycle = -1;
  longint       first_wd_cycle = -1;
  longint       request_count = 0;
  longint       read_request_count = 0;
  longint       check_read_count = 0;
  longint       check_write_count = 0;
  longint       last_request_cycle = 0;
  longint       rd_beat_count = 0;
  longint       run_cycle = 0;           // cycles since the model left reset
  longint       line_read_count [bit [29:0]];
  longint       line_read_cycle [bit [29:0]];   // last read request of each line
  longint       line_write_cycle [bit [29:0]];  // last write request of each line
  int           read_taken_parity = -1;         // run_cycle parity of the last read taken

  function automatic bit idle();
    return reads.size() == 0 && write_queue.size() == 0 && !presenting;
  endfunction

  function automatic void clear_state();
    reads.delete();
    for (int o = 0; o < 16; o++)
      order_queue[o].delete();
    waiting.delete();
    write_queue.delete();
    write_beat = 0;
    write_data = 0;
    write_mask = 0;
    line_last_seq.delete();
    done_write_seq = next_write_seq - 1;
    presenting = 0;
  endfunction

  // REQUESTS

  function automatic void take_request();
    bit [29:0] line;
    line = s_req_addr;
    if (s_req_par !== ~^{s_req_write, s_req_addr, s_req_tag, s_req_order, s_req_first})
      fail($sformatf("sch_req_par wrong for line 0x%0h", line));
    if (!allow_any_address && !dram_line_mapped(line))
      fail($sformatf("request to line 0x%0h outside every region", line));
    request_count++;
    last_request_cycle = now_cycle;
    if (watch_first && first_req_cycle < 0)
      first_req_cycle = now_cycle;
    if (s_req_write) begin
      write_entry_t entry;
      entry.line = line;
      entry.seq = next_write_seq;
      next_write_seq++;
      write_queue.push_back(entry);
      line_last_seq[line] = entry.seq;
      line_write_cycle[line] = now_cycle;
      if (dram_line_is_check(line))
        check_write_count++;
      else begin
        data_write_cycles.push_back(now_cycle);
        data_write_lines.push_back(line);
      end
    end else begin
      read_entry_t entry;
      entry.line = line;
      entry.tag = s_req_tag;
      entry.order = s_req_order;
      entry.first = s_req_first;
      entry.due = now_cycle + latency;
      if (extra_latency > 0)
        entry.due += rand_below(extra_latency + 1);
      if (dram_line_is_check(line) && !(prompt_valid && line == prompt_line))
        entry.due += check_latency;
      if (prompt_valid && line == prompt_line && s_req_tag[7:6] == 2'b01 && prompt_due > entry.due)
        entry.due = prompt_due;
      entry.sent_first = 0;
      entry.second_due = 0;
      entry.data = 0;
      entry.ready = 0;
      entry.wait_seq = -1;
      if (line_last_seq.exists(line) && line_last_seq[line] > done_write_seq)
        entry.wait_seq = line_last_seq[line];
      else begin
        entry.data = dram_read(line);
        entry.ready = 1;
      end
      line_read_count[line] = line_read_count.exists(line) ? line_read_count[line] + 1 : 1;
      line_read_cycle[line] = now_cycle;
      read_taken_parity = int'(run_cycle % 2);
      reads[next_read] = entry;
      order_queue[entry.order].push_back(next_read);
      if (!entry.ready)
        waiting.push_back(next_read);
      next_read++;
      read_request_count++;
      if (dram_line_is_check(line))
        check_read_count++;
    end
  endfunction

  // WRITE DATA

  function automatic void take_write_beat();
    write_entry_t entry;
    if (write_queue.size() == 0) begin
      fail("write data beat taken with no write request outstanding");
      return;
    end
    entry = write_queue[0];
    if (watch_first && first_wd_cycle < 0)
      first_wd_cycle = now_cycle;
    if (s_wd_datapar !== byte_parity(s_wd_data))
      fail($sformatf("sch_wd_datapar wrong for line 0x%0h", entry.line));
    if (s_wd_ctlpar !== ~^{s_wd_mask, s_wd_last})
      fail($sformatf("sch_wd_ctlpar wrong for line 0x%0h", entry.line));
    if (s_wd_last !== (write_beat == 1))
      fail($sformatf("sch_wd_last is %0b on beat %0d of line 0x%0h", s_wd_last, write_beat, entry.line));
    if (s_wd_mask != 0 && (dram_line_is_check(entry.line) || dram_line_protected(entry.line)))
      fail($sformatf("masked bytes in a write to protected or check line 0x%0h", entry.line));
    write_data[256*write_beat +: 256] = s_wd_data;
    write_mask[32*write_beat +: 32] = s_wd_mask;
    if (write_beat == 0) begin
      write_beat = 1;
      return;
    end
    write_beat = 0;
    void'(write_queue.pop_front());
    if (write_mask != '1)
      dram_write(entry.line, write_data, write_mask);
    done_write_seq = entry.seq;
    for (int i = waiting.size() - 1; i >= 0; i--) begin
      int number;
      number = waiting[i];
      if (reads[number].wait_seq == entry.seq) begin
        reads[number].data = dram_read(reads[number].line);
        reads[number].ready = 1;
        waiting.delete(i);
      end
    end
  endfunction

  // READ DATA

  function automatic void beat_taken();
    int number;
    number = present_read;
    rd_beat_cycle[{reads[number].line, present_beat}] = now_cycle;
    rd_beat_count++;
    presenting = 0;
    if (!reads[number].sent_first) begin
      reads[number].sent_first = 1;
      if (dram_line_is_check(reads[number].line))
        reads[number].second_due = now_cycle + fill_beat_gap;
      else if (prompt_valid && reads[number].line == prompt_line && reads[number].tag[7:6] == 2'b01)
        reads[number].second_due = now_cycle + prompt_beat_gap;
      else
        reads[number].second_due = now_cycle;
      return;
    end
    void'(order_queue[reads[number].order].pop_front());
    reads.delete(number);
  endfunction

  function automatic void present(int number, bit beat);
    bit [255:0] data;
    bit [31:0] datapar;
    bit ctlpar;
    bit [29:0] line;
    line = reads[number].line;
    data = reads[number].data[256*beat +: 256];
    datapar = byte_parity(data);
    ctlpar = ~^{reads[number].tag, beat};
    if (inject_armed && line == inject_line) begin
      bit [7:0] words;
      inject_armed = 0;
      datapar ^= inject_datapar;
      ctlpar ^= inject_ctlpar;
      words = 0;
      for (int k = 0; k < 32; k++)
        if (inject_datapar[k])
          words[4*beat + k/8] = 1;
      if (dram_line_protected(line))
        poison_must[line] = (poison_must.exists(line) ? poison_must[line] : 8'h00) | words;
      else if (dram_line_is_check(line)) begin
        for (int w = 0; w < 8; w++)
          if (words[w])
            for (int k = 0; k < 8; k++)
              if (inject_datapar[(w % 4) * 8 + k]) begin
                bit [29:0] data_line;
                data_line = check_to_data_line(line, w);
                poison_may[data_line] = (poison_may.exists(data_line) ? poison_may[data_line] : 8'h00)
                                        | (8'h01 << k);
              end
      end else
        poison_may[line] = (poison_may.exists(line) ? poison_may[line] : 8'h00) | words;
    end
    presenting = 1;
    present_read = number;
    present_beat = beat;
    sch_rd_valid <= 1;
    sch_rd_data <= data;
    sch_rd_tag <= reads[number].tag;
    sch_rd_beat <= beat;
    sch_rd_datapar <= datapar;
    sch_rd_ctlpar <= ctlpar;
  endfunction

  function automatic void choose_beat();
    int choices [$];
    int pick;
    longint best_due;
    for (int o = 0; o < 16; o++) begin
      int number;
      if (order_queue[o].size() == 0)
        continue;
      number = order_queue[o][0];
      if (reads[number].sent_first) begin
        if (reads[number].second_due <= now_cycle + 1)
          choices.push_back(number);
      end else if (reads[number].ready && reads[number].due <= now_cycle + 1)
        choices.push_back(number);
    end
    if (choices.size() == 0)
      return;
    if (adversarial) begin
      if (chance(10))
        return;
      pick = choices[rand_below(choices.size())];
    end else begin
      pick = -1;
      best_due = NEVER;
      foreach (choices[i])
        if (reads[choices[i]].sent_first) begin
          pick = choices[i];
          break;
        end
      if (pick < 0)
        foreach (choices[i])
          if (reads[choices[i]].due < best_due) begin
            best_due = reads[choices[i]].due;
            pick = choices[i];
          end
    end
    present(pick, reads[pick].sent_first ? ~reads[pick].first : reads[pick].first);
  endfunction

  // CYCLE

  always @(posedge clk) begin
    if (!s_rst_n || !rst_n) begin
      clear_state();
      run_cycle = 0;
      sch_req_ready <= 0;
      sch_wd_ready <= 0;
      sch_rd_valid <= 0;
    end else begin
      if (s_req_valid === 1'b1 && sch_req_ready)
        take_request();
      if (s_wd_valid === 1'b1 && sch_wd_ready)
        take_write_beat();
      else if (s_wd_valid === 1'b1 && write_beat == 0 && write_queue.size() == 0)
        fail("write data beat presented before its write request");
      if (presenting && s_rd_ready === 1'b1)
        beat_taken();
      if (!presenting) begin
        sch_rd_valid <= 0;
        choose_beat();
      end
      run_cycle++;
      if (req_ready_alternate)
        sch_req_ready <= int'(run_cycle % 2) == req_ready_phase;
      else
        sch_req_ready <= req_ready_percent >= 100 || chance(req_ready_percent);
      sch_wd_ready <= !wd_hold && (wd_ready_percent >= 100 || chance(wd_ready_percent));
    end
  end

  initial begin
    sch_req_ready = 0;
    sch_wd_ready = 0;
    sch_rd_valid = 0;
    sch_rd_data = 0;
    sch_rd_tag = 0;
    sch_rd_beat = 0;
    sch_rd_datapar = '1;
    sch_rd_ctlpar = 1;
  end

endmodule
