// AXI4 write slave: back-pressure, burst checks and a result store compared with the model's bags
module sge_tb_axi_wr
  import sge_tb_pkg::*;
#(
  parameter string BENCH = "top"
) (
  input  logic         clk,
  input  logic         rst_n,
  input  int           awready_percent,
  input  int           wready_percent,
  input  int           bvalid_percent,
  input  int           b_delay,
  input  bit           w_stall,
  input  bit           zero_strobe_ok,
  input  logic         awvalid,
  output logic         awready,
  input  logic [1:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bid,
  output logic [1:0]   bresp
);

  localparam int AW_DEPTH = 64;
  localparam int W_DEPTH = 512;
  localparam int B_DEPTH = 64;
  localparam int REGISTERED = 512;

  // Expected bags
  logic [255:0] expect_beats [EXP_BAGS * 16];
  logic [31:0]  bag_flags [EXP_BAGS];
  logic [63:0]  cfg [CFG_WORDS];
  int           write_errors;

  // Registered descriptors: output window and first expected bag
  logic [39:0]  desc_base [REGISTERED];
  int           desc_bags [REGISTERED];
  int           desc_first [REGISTERED];
  int           desc_awid [REGISTERED];
  bit           desc_may [REGISTERED];
  int           desc_bursts [REGISTERED];
  int           desc_answered [REGISTERED];
  int           registered;
  int           written [longint];

  // Channel state
  logic [39:0]  aw_addr [AW_DEPTH];
  logic [1:0]   aw_id [AW_DEPTH];
  int           aw_len [AW_DEPTH];
  int           aw_head;
  int           aw_count;
  logic [255:0] w_data [W_DEPTH];
  logic [31:0]  w_strb [W_DEPTH];
  logic         w_last [W_DEPTH];
  int           w_head;
  int           w_count;
  int           w_since_last;
  int           w_complete;
  logic [1:0]   b_id [B_DEPTH];
  logic [1:0]   b_resp [B_DEPTH];
  int           b_handle [B_DEPTH];
  longint       b_due [B_DEPTH];
  int           b_head;
  int           b_count;

  // Statistics, read by the bench
  longint       cycle;
  int           failures;
  int           bursts;
  int           bags_written;
  int           zero_bursts;
  int           responses;
  int           error_responses;

  logic         last_awvalid;
  logic         last_awready;
  logic [55:0]  last_aw;
  logic         last_wvalid;
  logic         last_wready;
  logic [288:0] last_w;

  function automatic void fail(input string text);
    failures++;
    if (failures <= 20) begin
      $display("BENCH FAIL %s write port, cycle %0d, %0.1f ns: %s", BENCH, cycle, $realtime, text);
    end
  endfunction

  initial begin
    string test;
    string path;

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    for (int word = 0; word < EXP_BAGS * 16; word++) begin
      expect_beats[word] = '0;
    end
    for (int bag = 0; bag < EXP_BAGS; bag++) begin
      bag_flags[bag] = '0;
    end
    for (int word = 0; word < CFG_WORDS; word++) begin
      cfg[word] = '0;
    end
    path = {"tb/vectors/", BENCH, "_", test, "_exp.hex"};
    $readmemh(path, expect_beats);
    path = {"tb/vectors/", BENCH, "_", test, "_flags.hex"};
    $readmemh(path, bag_flags);
    path = {"tb/vectors/", BENCH, "_", test, "_cfg.hex"};
    $readmemh(path, cfg);
    write_errors = int'(cfg[4]);
    registered = 0;
    failures = 0;
    bursts = 0;
    bags_written = 0;
    zero_bursts = 0;
    responses = 0;
    error_responses = 0;
  end

  // Bench interface
  function automatic int register_descriptor(input logic [39:0] out_base, input int bags, input int first);
    int handle;
    handle = registered;
    if (registered >= REGISTERED) begin
      fail("too many descriptors registered");
      return 0;
    end
    desc_base[handle] = {out_base[39:9], 9'd0};
    desc_bags[handle] = bags;
    desc_first[handle] = first;
    desc_awid[handle] = -1;
    desc_may[handle] = 1'b0;
    desc_bursts[handle] = 0;
    desc_answered[handle] = 0;
    registered++;
    return handle;
  endfunction

  function automatic void set_may(input int handle, input bit may);
    desc_may[handle] = may;
  endfunction

  function automatic int written_bags(input int handle);
    int count;
    count = 0;
    for (int bag = 0; bag < desc_bags[handle]; bag++) begin
      longint address;
      address = longint'(desc_base[handle]) + longint'(bag) * 512;
      if (written.exists(address)) begin
        count += written[address];
      end
    end
    return count;
  endfunction

  // Each bag once if it must be written, at most once if it may
  function automatic int check_descriptor(input int handle);
    int bad;
    bad = 0;
    for (int bag = 0; bag < desc_bags[handle]; bag++) begin
      longint address;
      int     count;
      logic [31:0] flags;
      address = longint'(desc_base[handle]) + longint'(bag) * 512;
      count = written.exists(address) ? written[address] : 0;
      flags = bag_flags[desc_first[handle] + bag];
      if (desc_may[handle]) begin
        flags = 32'd1 << FLAG_MAY;
      end
      if (flags[FLAG_MUST] && count != 1) begin
        bad++;
        fail($sformatf("descriptor %0d bag %0d written %0d times, expected once", handle, bag, count));
      end else if (!flags[FLAG_MUST] && flags[FLAG_MAY] && count > 1) begin
        bad++;
        fail($sformatf("descriptor %0d bag %0d written %0d times", handle, bag, count));
      end else if (!flags[FLAG_MUST] && !flags[FLAG_MAY] && count != 0) begin
        bad++;
        fail($sformatf("descriptor %0d bag %0d written but must not be", handle, bag));
      end
    end
    return bad;
  endfunction

  // Every bag written once and every burst answered
  function automatic bit finished(input int handle);
    return written_bags(handle) == desc_bags[handle] && desc_answered[handle] == desc_bursts[handle];
  endfunction

  function automatic bit idle();
    return aw_count == 0 && w_count == 0 && b_count == 0 && !bvalid;
  endfunction

  function automatic int find_descriptor(input logic [39:0] address);
    for (int handle = registered - 1; handle >= 0; handle--) begin
      if (address >= desc_base[handle] && address < desc_base[handle] + 40'(desc_bags[handle]) * 40'd512) begin
        return handle;
      end
    end
    return -1;
  endfunction

  function automatic bit write_error_at(input logic [39:0] address);
    for (int entry = 0; entry < write_errors; entry++) begin
      if (cfg[CFG_WRITE_ERR + entry][39:9] == address[39:9]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The expected bag whose beat the written data equals, to tell a misplaced bag from wrong sums
  function automatic string match_of(input logic [255:0] data, input int beat);
    for (int handle = 0; handle < registered; handle++) begin
      for (int bag = 0; bag < desc_bags[handle]; bag++) begin
        logic [31:0] flags;
        flags = bag_flags[desc_first[handle] + bag];
        if (flags[31:8] != 24'hFFFFFF && expect_beats[int'(flags[31:8]) * 16 + beat] === data) begin
          return $sformatf(" (the beat of descriptor %0d bag %0d)", handle, bag);
        end
      end
    end
    return "";
  endfunction

  // One complete burst: strobes, data against the expected bag, response
  task automatic commit_burst();
    logic [39:0] address;
    logic [1:0]  id;
    int          length;
    int          handle;
    int          full_beats;
    int          zero_beats;
    int          bag;
    int          mismatches;
    bit          ended;
    logic [23:0] entry;

    address = aw_addr[aw_head];
    id = aw_id[aw_head];
    length = aw_len[aw_head];
    aw_head = (aw_head + 1) % AW_DEPTH;
    aw_count--;
    full_beats = 0;
    zero_beats = 0;
    mismatches = 0;
    ended = 1'b0;
    handle = find_descriptor(address);
    bag = handle >= 0 ? int'((address - desc_base[handle]) >> 9) : 0;
    entry = handle >= 0 ? bag_flags[desc_first[handle] + bag][31:8] : 24'hFFFFFF;
    if (handle >= 0 && entry == 24'hFFFFFF && !desc_may[handle]) begin
      fail($sformatf("descriptor %0d bag %0d written but must not be", handle, bag));
    end

    for (int beat = 0; beat <= length && !ended; beat++) begin
      logic [255:0] data;
      logic [31:0]  strobe;
      logic         last;
      data = w_data[w_head];
      strobe = w_strb[w_head];
      last = w_last[w_head];
      w_head = (w_head + 1) % W_DEPTH;
      w_count--;
      if (last) begin
        ended = 1'b1;
        if (beat != length) begin
          fail($sformatf("wlast on beat %0d of a burst of %0d at %h", beat, length + 1, address));
        end
      end else if (beat == length) begin
        fail($sformatf("no wlast on the last beat at %h", address));
      end
      if (strobe == '1) begin
        full_beats++;
      end else if (strobe == '0) begin
        zero_beats++;
      end else begin
        fail($sformatf("wstrb %h on beat %0d at %h", strobe, beat, address));
      end
      if (handle >= 0 && entry != 24'hFFFFFF && strobe == '1) begin
        logic [255:0] expected;
        expected = expect_beats[int'(entry) * 16 + beat];
        if (data !== expected) begin
          mismatches++;
          if (mismatches == 1) begin
            for (int lane = 0; lane < 8; lane++) begin
              if (data[32 * lane +: 32] !== expected[32 * lane +: 32] && mismatches == 1) begin
                fail($sformatf("descriptor %0d bag %0d element %0d: %h, model %h%s", handle, bag, beat * 8 + lane,
                               data[32 * lane +: 32], expected[32 * lane +: 32], match_of(data, beat)));
                mismatches++;
              end
            end
          end
        end
      end
    end
    if (!ended) begin
      w_since_last = 0;
    end
    w_complete--;

    if (handle < 0) begin
      fail($sformatf("burst to %h outside every descriptor's output window", address));
    end else begin
      desc_bursts[handle]++;
      if (desc_awid[handle] < 0) begin
        desc_awid[handle] = int'(id);
      end else if (desc_awid[handle] != int'(id)) begin
        fail($sformatf("descriptor %0d bag %0d on awid %0d, earlier bags on %0d", handle, bag, id, desc_awid[handle]));
      end
    end
    if (zero_beats > 0 && !zero_strobe_ok) begin
      fail($sformatf("%0d beats with wstrb 0 at %h", zero_beats, address));
    end
    if (full_beats == length + 1) begin
      longint key;
      key = longint'(address);
      written[key] = written.exists(key) ? written[key] + 1 : 1;
      bags_written++;
    end else begin
      zero_bursts++;
    end
    bursts++;

    if (b_count >= B_DEPTH) begin
      fail("B queue overflow");
    end else begin
      int tail;
      tail = (b_head + b_count) % B_DEPTH;
      b_id[tail] = id;
      b_handle[tail] = handle;
      b_resp[tail] = write_error_at(address) ? 2'b10 : 2'b00;
      b_due[tail] = cycle + longint'(b_delay);
      b_count++;
    end
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      bid <= '0;
      bresp <= '0;
      aw_head = 0;
      aw_count = 0;
      w_head = 0;
      w_count = 0;
      w_since_last = 0;
      w_complete = 0;
      b_head = 0;
      b_count = 0;
      cycle = 0;
      last_awvalid = 1'b0;
      last_awready = 1'b0;
      last_aw = '0;
      last_wvalid = 1'b0;
      last_wready = 1'b0;
      last_w = '0;
    end else begin
      logic [55:0]  aw;
      logic [288:0] w;

      cycle++;
      aw = {awid, awaddr, awlen, awsize, awburst};
      w = {wdata, wstrb, wlast};

      // Handshake rules
      if ($isunknown(awvalid) || $isunknown(wvalid) || $isunknown(bready)) begin
        fail("awvalid, wvalid or bready unknown");
      end
      if (last_awvalid && !last_awready && (!awvalid || aw !== last_aw)) begin
        fail("AW dropped or changed before awready");
      end
      if (last_wvalid && !last_wready && (!wvalid || w !== last_w)) begin
        fail("W dropped or changed before wready");
      end

      // AW
      if (awvalid && awready) begin
        if ($isunknown(aw)) begin
          fail("AW payload unknown");
        end
        if (awlen != 8'd15 || awsize != 3'd5 || awburst != 2'd1 || awcache != 4'b0011 || awprot != 3'b000) begin
          fail($sformatf("AW awlen %0d awsize %0d awburst %0d awcache %b awprot %b", awlen, awsize, awburst, awcache,
                         awprot));
        end
        if (awaddr[8:0] != 9'd0) begin
          fail($sformatf("AW address %h not 512-byte aligned", awaddr));
        end
        aw_addr[(aw_head + aw_count) % AW_DEPTH] = awaddr;
        aw_id[(aw_head + aw_count) % AW_DEPTH] = awid;
        aw_len[(aw_head + aw_count) % AW_DEPTH] = int'(awlen);
        aw_count++;
      end

      // W
      if (wvalid && wready) begin
        int tail;
        if ($isunknown(wstrb) || $isunknown(wlast)) begin
          fail("W strobe or last unknown");
        end
        tail = (w_head + w_count) % W_DEPTH;
        w_data[tail] = wdata;
        w_strb[tail] = wstrb;
        w_last[tail] = wlast;
        w_count++;
        w_since_last++;
        if (wlast || w_since_last == 16) begin
          w_complete++;
          w_since_last = 0;
        end
      end

      // Bursts with address and all data in
      while (aw_count > 0 && w_complete > 0) begin
        commit_burst();
      end

      // B
      if (bvalid && bready) begin
        responses++;
        if (bresp != 2'b00) begin
          error_responses++;
        end
        if (b_handle[b_head] >= 0) begin
          desc_answered[b_handle[b_head]]++;
        end
        b_head = (b_head + 1) % B_DEPTH;
        b_count--;
      end
      if (!bvalid || bready) begin
        if (b_count > 0 && b_due[b_head] <= cycle && $urandom_range(99) < bvalid_percent) begin
          bvalid <= 1'b1;
          bid <= b_id[b_head];
          bresp <= b_resp[b_head];
        end else begin
          bvalid <= 1'b0;
        end
      end

      // Ready patterns
      awready <= aw_count < AW_DEPTH - 2 && $urandom_range(99) < awready_percent;
      wready <= !w_stall && w_count < W_DEPTH - 4 && $urandom_range(99) < wready_percent;

      last_awvalid = awvalid;
      last_awready = awready;
      last_aw = aw;
      last_wvalid = wvalid;
      last_wready = wready;
      last_w = w;
    end
  end

endmodule
