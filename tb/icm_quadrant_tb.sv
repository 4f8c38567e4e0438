`timescale 1ns/1ps

module icm_quadrant_tb;
  import icm_tb_pkg::*;

  // CLOCK
  real  period_ns;
  logic clk;

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DUT
  logic         rst_n;
  logic [7:0]   desc_valid;
  logic [7:0]   desc_ready;
  logic [511:0] desc_data;
  logic [7:0]   grant_valid;
  logic [31:0]  grant_mask;
  logic [31:0]  ret_valid;
  logic [31:0]  ret_ready;
  logic [671:0] ret_data;
  logic         ahb_hsel;
  logic         ahb_hwrite;
  logic         ahb_hready;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  // The bench is the only AHB-Lite slave's master, so the bus ready is the slave's own.
  assign ahb_hready = ahb_hreadyout;

  icm_quadrant dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .grant_valid   (grant_valid),
    .grant_mask    (grant_mask),
    .ret_valid     (ret_valid),
    .ret_ready     (ret_ready),
    .ret_data      (ret_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hready),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // TYPES
  typedef struct packed {
    logic [63:0] data;
    logic [3:0]  expected;        // expected grant mask
    logic        check;           // compare the mask with expected
    logic        at_push;         // must transfer in the cycle it was pushed
    logic        timed;           // latency must follow the pipeline table
    logic [3:0]  required;        // slots that must be granted
    int          push_cycle;
    int          offer_cycle;
    int          transfer_cycle;
    int          tag;
  } desc_t;

  typedef struct packed {
    logic [20:0] data;
    int          push_cycle;
    int          tag;
  } ret_t;

  typedef struct packed {
    logic        write;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    int          id;
  } ahb_req_t;

  typedef struct packed {
    logic [2:0] ingress;
    logic [2:0] channel;
    int         ready;
  } pending_t;

  typedef struct packed {
    int q;
    int key;
    int header;
    int data;
  } held_t;

  // RUN STATE
  string test_name;
  int    cycle;
  int    errors;
  int    next_tag;
  int    run_seed;
  int unsigned rng;

  bit    rst_level;
  bit    power_on;            // outputs are not judged until the first reset has acted
  int    desc_stalls;
  int    ret_stalls;
  int    reset_cycle;
  int    release_cycle;
  bit    init_accepted;
  int    first_ready_cycle;

  // QUEUES AND RECORDS
  desc_t desc_queue [8][$];
  desc_t in_flight  [8][$];
  ret_t  ret_queue  [32][$];

  int tag_grant_cycle    [int];
  int tag_grant_mask     [int];
  int tag_transfer_cycle [int];
  int ret_transfer_cycle [int];

  // SIZES
  int plan_ded_header    [8];
  int plan_ded_data      [8];
  int plan_shared_header [8];
  int plan_shared_data   [8];
  logic [31:0] reg_dedicated [8];
  logic [31:0] reg_shared    [8];
  int init_ded_header    [8];
  int init_ded_data      [8];
  int init_shared_header [8];
  int init_shared_data   [8];

  // SCOREBOARD
  bit scoreboard_on;
  int granted_header  [8][256];
  int granted_data    [8][256];
  int returned_header [8][256];
  int returned_data   [8][256];
  int synced_header   [8][256];
  int synced_data     [8][256];
  int denial_grant    [8][256];
  bit touched         [8][256];
  int borrowed_header_sum [8];   // per port, from the last check of every touched word
  int borrowed_data_sum   [8];
  int messages_granted;
  int messages_denied;
  int messages_shadowed;
  int max_uncontended_latency;

  // Error counts expected after the sweeps
  int expected_corrected;
  int expected_uncorrectable;
  int expected_saturated;
  int expected_lost;
  int expected_lost_header;
  int expected_lost_data;

  // EGRESS MODEL
  bit egress_on;
  bit egress_paused;
  int egress_delay_min;
  int egress_delay_max;
  int egress_split_pct;
  int egress_gap;
  int egress_skip_channel;     // returned by the test itself
  int egress_next_ok [8];
  int acc_header     [8][32][8];
  int acc_data       [8][32][8];
  bit acc_pending    [8][32][8];
  pending_t pending  [32][$];

  // TRAFFIC GENERATORS
  localparam int GEN_OFF = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_ONE_BANK = 2;
  localparam int GEN_RANDOM = 3;
  int gen_mode;
  bit gen_on [8];
  int fixed_until;
  int fixed_egress  [8][4];
  int fixed_channel [8][4];
  int random_idle_pct;
  int one_bank_lane [8];       // bank of the one-bank generator

  bit measure_on;
  int measure_first [8];
  int measure_last  [8];
  int measure_count [8];

  // Return probes of the one-bank run: a return of one header credit to an empty pool, then a message to that pool
  // in the first descriptor generated once the derived bound has passed.
  localparam int PROBE_EGRESS = 16;
  localparam int PROBE_CHANNEL = 7;
  localparam int PROBE_BOUND = 19;
  bit probe_on;
  int probe_state     [8];
  int probe_next      [8];
  int probe_ret_tag   [8];
  int probe_desc_tag  [8];
  int probe_count     [8];

  // AHB MASTER
  ahb_req_t ahb_queue[$];
  bit       ahb_addr_driven;
  bit       ahb_data_valid;
  ahb_req_t ahb_data_req;
  bit       ahb_error_first;
  int       ahb_next_id;
  bit          ahb_done   [int];
  bit          ahb_error  [int];
  logic [31:0] ahb_rdata  [int];
  int          ahb_accept [int];
  int          ahb_finish [int];

  // CASES
  logic [127:0] case_mem [0:4095];

  // REPORTING
  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (errors == 40) begin
      $display("BENCH FAIL too many errors, run stopped");
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("NOTE cycle %0d: %s", cycle, text);
  endfunction

  function automatic string access_name(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic string response_name(bit error);
    if (error)
      return "ERROR";
    return "OKAY";
  endfunction

  function automatic int unsigned rand32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int urange(int low, int high);
    return low + int'(rand32() % unsigned'(high - low + 1));
  endfunction

  function automatic int min2(int a, int b);
    return (a < b) ? a : b;
  endfunction

  // STATE RESET
  function automatic void clear_scoreboard();
    for (int q = 0; q < 8; q++) begin
      for (int k = 0; k < 256; k++) begin
        granted_header[q][k] = 0;
        granted_data[q][k] = 0;
        returned_header[q][k] = 0;
        returned_data[q][k] = 0;
        synced_header[q][k] = 0;
        synced_data[q][k] = 0;
        denial_grant[q][k] = -1;
        touched[q][k] = 1'b0;
      end
    end
  endfunction

  function automatic void clear_egress();
    for (int q = 0; q < 8; q++) begin
      egress_next_ok[q] = 0;
      for (int e = 0; e < 32; e++) begin
        for (int c = 0; c < 8; c++) begin
          acc_header[q][e][c] = 0;
          acc_data[q][e][c] = 0;
          acc_pending[q][e][c] = 1'b0;
        end
      end
    end
    for (int e = 0; e < 32; e++)
      pending[e].delete();
  endfunction

  function automatic void flush_all();
    for (int q = 0; q < 8; q++) begin
      desc_queue[q].delete();
      in_flight[q].delete();
      gen_on[q] = 1'b0;
      probe_state[q] = 0;
    end
    for (int e = 0; e < 32; e++)
      ret_queue[e].delete();
    ahb_queue.delete();
    ahb_data_valid = 1'b0;
    ahb_error_first = 1'b0;
    clear_egress();
    clear_scoreboard();
  endfunction

  // DESCRIPTORS AND RETURNS
  function automatic int send_desc(int q, logic [63:0] data, int expected = -1, bit at_push = 1'b0,
                                   bit timed = 1'b0, logic [3:0] required = 4'b0);
    desc_t d;
    d = '0;
    d.data = data;
    d.check = (expected >= 0);
    d.expected = (expected >= 0) ? expected[3:0] : 4'b0;
    d.at_push = at_push;
    d.timed = timed;
    d.required = required;
    d.push_cycle = cycle;
    d.offer_cycle = -1;
    d.transfer_cycle = -1;
    next_tag++;
    d.tag = next_tag;
    if (at_push && desc_queue[q].size() != 0)
      fail($sformatf("port %0d: descriptor must transfer at once but the port still holds %0d", q,
                     desc_queue[q].size()));
    desc_queue[q].push_back(d);
    return d.tag;
  endfunction

  function automatic int send_ret(int egress, logic [20:0] data);
    ret_t r;
    r.data = data;
    r.push_cycle = cycle;
    next_tag++;
    r.tag = next_tag;
    ret_queue[egress].push_back(r);
    return r.tag;
  endfunction

  function automatic bit bench_busy();
    for (int q = 0; q < 8; q++)
      if (desc_queue[q].size() != 0 || in_flight[q].size() != 0)
        return 1'b1;
    for (int e = 0; e < 32; e++) begin
      if (ret_queue[e].size() != 0)
        return 1'b1;
      if (egress_on && !egress_paused && pending[e].size() != 0)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // GENERATORS
  function automatic logic [63:0] make_workload(int q);
    int order [4];
    logic [63:0] data;
    int j;
    int swap;
    int egress;
    int channel;
    for (int k = 0; k < 4; k++)
      order[k] = k;
    for (int k = 3; k > 0; k--) begin
      j = urange(0, k);
      swap = order[k];
      order[k] = order[j];
      order[j] = swap;
    end
    for (int k = 0; k < 4; k++) begin
      if (cycle < fixed_until) begin
        egress = fixed_egress[q][order[k]];
        channel = fixed_channel[q][order[k]];
      end else begin
        egress = urange(0, 3) * 4 + order[k];
        channel = urange(0, 3);
      end
      data[16*k +: 16] = message(egress, channel, urange(0, 3), urange(0, 31));
    end
    return data;
  endfunction

  function automatic logic [63:0] make_one_bank(int q, output bit probe);
    logic [63:0] data;
    probe = 1'b0;
    for (int k = 0; k < 4; k++)
      data[16*k +: 16] = message(urange(0, 3) * 4 + one_bank_lane[q], urange(0, 3), urange(0, 3), urange(0, 31));
    if (probe_on && probe_state[q] == 2 && cycle >= ret_transfer_cycle[probe_ret_tag[q]] + PROBE_BOUND - 6) begin
      data[63:48] = message(PROBE_EGRESS, PROBE_CHANNEL, 1, 0);
      probe = 1'b1;
    end
    return data;
  endfunction

  function automatic logic [63:0] make_random();
    logic [63:0] data;
    int data_credits;
    for (int k = 0; k < 4; k++) begin
      data_credits = (urange(0, 9) < 7) ? urange(0, 15) : urange(16, 31);
      data[16*k +: 16] = message(urange(0, 7), urange(0, 1), urange(0, 3), data_credits);
      if (urange(0, 3) == 0)
        data[16*k + 15] = 1'b0;
    end
    return data;
  endfunction

  function automatic void run_generators();
    bit probe;
    int tag;
    logic [63:0] data;

    if (probe_on) begin
      for (int q = 0; q < 8; q++) begin
        if (probe_state[q] == 0 && cycle >= probe_next[q]) begin
          probe_ret_tag[q] = send_ret(PROBE_EGRESS, credit_return(q, PROBE_CHANNEL, 1, 0));
          probe_state[q] = 1;
        end else if (probe_state[q] == 1 && ret_transfer_cycle.exists(probe_ret_tag[q])) begin
          probe_state[q] = 2;
        end else if (probe_state[q] == 3 && tag_grant_cycle.exists(probe_desc_tag[q])) begin
          probe_state[q] = 0;
          probe_count[q]++;
          probe_next[q] = cycle + urange(4, 24);
        end
      end
    end

    if (gen_mode == GEN_OFF)
      return;
    for (int q = 0; q < 8; q++) begin
      if (!gen_on[q] || desc_queue[q].size() != 0)
        continue;
      case (gen_mode)
        GEN_WORKLOAD: begin
          void'(send_desc(q, make_workload(q)));
        end
        GEN_ONE_BANK: begin
          data = make_one_bank(q, probe);
          tag = send_desc(q, data, -1, 1'b0, 1'b0, probe ? 4'b1000 : 4'b0000);
          if (probe) begin
            probe_desc_tag[q] = tag;
            probe_state[q] = 3;
          end
        end
        GEN_RANDOM: begin
          if (urange(0, 99) >= random_idle_pct)
            void'(send_desc(q, make_random()));
        end
        default: ;
      endcase
    end
  endfunction

  // EGRESS MODEL
  function automatic void egress_add(int q, int egress, int channel, int header, int data);
    if (!egress_on || (header == 0 && data == 0) || channel == egress_skip_channel)
      return;
    acc_header[q][egress][channel] += header;
    acc_data[q][egress][channel] += data;
    if (!acc_pending[q][egress][channel]) begin
      pending_t p;
      p.ingress = q[2:0];
      p.channel = channel[2:0];
      p.ready = cycle + urange(egress_delay_min, egress_delay_max);
      acc_pending[q][egress][channel] = 1'b1;
      pending[egress].push_back(p);
    end
  endfunction

  function automatic void egress_step();
    pending_t p;
    int q;
    int c;
    int header;
    int data;
    if (!egress_on || egress_paused)
      return;
    for (int e = 0; e < 32; e++) begin
      if (ret_queue[e].size() != 0)
        continue;
      for (int i = 0; i < pending[e].size(); i++) begin
        p = pending[e][i];
        q = p.ingress;
        c = p.channel;
        if (p.ready > cycle || egress_next_ok[q] > cycle)
          continue;
        header = min2(acc_header[q][e][c], 31);
        data = min2(acc_data[q][e][c], 1023);
        if (urange(0, 99) < egress_split_pct) begin
          header = urange(0, header);
          data = urange(0, data);
          if (header == 0 && data == 0)
            data = min2(acc_data[q][e][c], 1023);
          if (header == 0 && data == 0)
            header = min2(acc_header[q][e][c], 31);
        end
        acc_header[q][e][c] -= header;
        acc_data[q][e][c] -= data;
        void'(send_ret(e, credit_return(q, c, header, data)));
        if (acc_header[q][e][c] == 0 && acc_data[q][e][c] == 0) begin
          acc_pending[q][e][c] = 1'b0;
          pending[e].delete(i);
        end
        if (egress_gap > 0)
          egress_next_ok[q] = cycle + egress_gap;
        break;
      end
    end
  endfunction

  // GRANT CHECKS
  function automatic void process_grant(int q, logic [3:0] mask);
    desc_t d;
    logic [15:0] slot;
    logic [3:0] valid;
    int count [4];
    int busiest;
    int latency;
    int key;
    int egress;
    int channel;
    int header;
    int data;
    int held_header;
    int held_data;
    bit shadowed;
    int denied_keys [$];
    int excess_header;
    int excess_data;

    if (in_flight[q].size() == 0) begin
      // The partitions take the top's pipelined reset, so a grant may still leave in the two cycles after rst_n falls.
      if (!rst_level && cycle - reset_cycle <= 2)
        return;
      if (!rst_level || cycle - reset_cycle < 16)
        fail($sformatf("grant on port %0d %0d cycles after rst_n fell, for a descriptor accepted before the reset", q,
                       cycle - reset_cycle));
      else
        fail($sformatf("grant on port %0d with no accepted descriptor waiting for one", q));
      return;
    end
    d = in_flight[q].pop_front();
    latency = cycle - d.transfer_cycle;

    for (int b = 0; b < 4; b++)
      count[b] = 0;
    for (int k = 0; k < 4; k++) begin
      slot = d.data[16*k +: 16];
      valid[k] = slot[15];
      if (slot[15])
        count[slot[11:10]]++;
    end
    busiest = 0;
    for (int b = 0; b < 4; b++)
      if (count[b] > busiest)
        busiest = count[b];

    if ((mask & ~valid) != 4'b0)
      fail($sformatf("port %0d: grant mask %b sets an empty slot (valid %b)", q, mask, valid));
    if (d.check && mask != d.expected)
      fail($sformatf("port %0d: descriptor %h transferred in cycle %0d granted %b, expected %b", q, d.data,
                     d.transfer_cycle, mask, d.expected));
    if ((mask & d.required) != d.required)
      fail($sformatf("port %0d: descriptor %h transferred in cycle %0d granted %b, slots %b must be granted", q,
                     d.data, d.transfer_cycle, mask, d.required));
    if (d.timed) begin
      if (latency != 6 + ((busiest > 1) ? busiest : 1))
        fail($sformatf("port %0d: grant latency %0d cycles with %0d messages in the busiest bank, expected %0d", q,
                       latency, busiest, 6 + ((busiest > 1) ? busiest : 1)));
      if (busiest <= 1 && latency > max_uncontended_latency)
        max_uncontended_latency = latency;
    end
    tag_grant_cycle[d.tag] = cycle;
    tag_grant_mask[d.tag] = int'(mask);
    tag_transfer_cycle[d.tag] = d.transfer_cycle;

    // Messages in slot order, which is check order within a pool.
    for (int k = 0; k < 4; k++) begin
      slot = d.data[16*k +: 16];
      if (!slot[15])
        continue;
      egress = slot[14:10];
      channel = slot[9:7];
      header = slot[6:5];
      data = slot[4:0];
      key = pool_key(egress, channel);
      shadowed = (d.offer_cycle <= denial_grant[q][key]);
      foreach (denied_keys[i])
        if (denied_keys[i] == key)
          shadowed = 1'b1;
      if (shadowed)
        messages_shadowed++;
      if (mask[k] && shadowed)
        fail($sformatf("port %0d slot %0d: message to egress %0d channel %0d granted inside a denial shadow", q, k,
                       egress, channel));
      if (scoreboard_on && !mask[k] && !shadowed) begin
        held_header = granted_header[q][key] - synced_header[q][key];
        held_data = granted_data[q][key] - synced_data[q][key];
        if ((header == 0 || init_ded_header[channel] - held_header >= header) &&
            (data == 0 || init_ded_data[channel] - held_data >= data))
          fail($sformatf("port %0d slot %0d: message to egress %0d channel %0d (%0d/%0d) denied though its dedicated counts cover it",
                         q, k, egress, channel, header, data));
      end
      if (mask[k]) begin
        messages_granted++;
        granted_header[q][key] += header;
        granted_data[q][key] += data;
        touched[q][key] = 1'b1;
        egress_add(q, egress, channel, header, data);
      end else begin
        messages_denied++;
        denied_keys.push_back(key);
      end
    end
    foreach (denied_keys[i])
      denial_grant[q][denied_keys[i]] = cycle;

    // No pool may lend more than its port's shared pool holds.
    if (scoreboard_on) begin
      excess_header = 0;
      excess_data = 0;
      for (int k = 0; k < 256; k++) begin
        held_header = granted_header[q][k] - returned_header[q][k];
        held_data = granted_data[q][k] - returned_data[q][k];
        if (held_header > init_ded_header[k % 8])
          excess_header += held_header - init_ded_header[k % 8];
        if (held_data > init_ded_data[k % 8])
          excess_data += held_data - init_ded_data[k % 8];
      end
      if (excess_header > init_shared_header[q] || excess_data > init_shared_data[q])
        fail($sformatf("port %0d: credits granted beyond dedicated and shared sizes (header %0d of %0d, data %0d of %0d)",
                       q, excess_header, init_shared_header[q], excess_data, init_shared_data[q]));
    end
  endfunction

  function automatic void account_return(int egress, logic [20:0] data);
    int q;
    int key;
    q = data[20:18];
    key = pool_key(egress, data[17:15]);
    returned_header[q][key] += data[14:10];
    returned_data[q][key] += data[9:0];
    if (scoreboard_on && (returned_header[q][key] > granted_header[q][key] ||
                          returned_data[q][key] > granted_data[q][key]))
      fail($sformatf("bench returned more credits than granted to port %0d egress %0d channel %0d", q, egress,
                     data[17:15]));
  endfunction

  // AHB MASTER
  function automatic int ahb_push(bit write, logic [15:0] addr, logic [31:0] wdata, logic [2:0] size = 3'd2);
    ahb_req_t r;
    ahb_next_id++;
    r.write = write;
    r.addr = addr;
    r.wdata = wdata;
    r.size = size;
    r.id = ahb_next_id;
    ahb_done[r.id] = 1'b0;
    ahb_queue.push_back(r);
    return r.id;
  endfunction

  function automatic void ahb_complete(ahb_req_t r, bit error, logic [31:0] rdata);
    int index;
    int wait_states;
    int expected_waits;
    // Registers take no wait state on writes and one on reads, and an ERROR takes two cycles. A COMMAND write after
    // initialization has started waits one more cycle for its data. Pool-word accesses and transfers held after a
    // reset take as long as they need.
    wait_states = cycle - ahb_accept[r.id] - 1;
    expected_waits = (error || !r.write) ? 1 : 0;
    if (r.write && r.addr == ADDR_COMMAND && init_accepted)
      expected_waits = expected_waits + 1;
    if ((r.addr < ADDR_WINDOW_HEADER || r.addr > ADDR_WINDOW_INVERT + 3) && cycle > release_cycle + 32 &&
        wait_states != expected_waits)
      fail($sformatf("AHB %s of %h answered %s after %0d wait states", access_name(r.write), r.addr,
                     response_name(error), wait_states));
    ahb_done[r.id] = 1'b1;
    ahb_error[r.id] = error;
    ahb_rdata[r.id] = rdata;
    ahb_finish[r.id] = cycle;
    if (r.write && !error) begin
      if (r.addr >= ADDR_DEDICATED && r.addr < ADDR_DEDICATED + 32) begin
        index = (r.addr - ADDR_DEDICATED) / 4;
        reg_dedicated[index] = r.wdata & 32'h0FFF_FFFF;
      end
      if (r.addr >= ADDR_SHARED && r.addr < ADDR_SHARED + 32) begin
        index = (r.addr - ADDR_SHARED) / 4;
        reg_shared[index] = r.wdata & 32'h0FFF_FFFF;
      end
      if (r.addr == ADDR_COMMAND && r.wdata[0] && !init_accepted) begin
        init_accepted = 1'b1;
        for (int i = 0; i < 8; i++) begin
          init_ded_header[i] = reg_dedicated[i][11:0];
          init_ded_data[i] = reg_dedicated[i][27:12];
          init_shared_header[i] = reg_shared[i][11:0];
          init_shared_data[i] = reg_shared[i][27:12];
        end
      end
    end
    if (!r.write && !error && r.addr == ADDR_STATUS && !rdata[0] && first_ready_cycle >= 0 &&
        ahb_accept[r.id] >= first_ready_cycle)
      fail($sformatf("desc_ready or ret_ready high in cycle %0d, before STATUS shows initialization done",
                     first_ready_cycle));
  endfunction

  function automatic void ahb_drive();
    ahb_req_t r;
    if (rst_level && ahb_queue.size() != 0) begin
      r = ahb_queue[0];
      ahb_addr_driven = 1'b1;
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = r.addr;
      ahb_hwrite = r.write;
      ahb_hsize = r.size;
    end else begin
      ahb_addr_driven = 1'b0;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_haddr = 16'h0;
      ahb_hwrite = 1'b0;
      ahb_hsize = 3'd2;
    end
    ahb_hwdata = (ahb_data_valid && ahb_data_req.write) ? ahb_data_req.wdata : 32'h0;
  endfunction

  function automatic void ahb_sample();
    if (!rst_level) begin
      ahb_data_valid = 1'b0;
      ahb_error_first = 1'b0;
      return;
    end
    if (ahb_data_valid) begin
      if (ahb_hreadyout) begin
        if (ahb_hresp && !ahb_error_first)
          fail($sformatf("AHB ERROR response to address %h took one cycle", ahb_data_req.addr));
        ahb_complete(ahb_data_req, ahb_hresp, ahb_hrdata);
        ahb_data_valid = 1'b0;
        ahb_error_first = 1'b0;
      end else if (ahb_hresp) begin
        ahb_error_first = 1'b1;
      end else if (ahb_error_first) begin
        fail("AHB ERROR first cycle withdrawn");
        ahb_error_first = 1'b0;
      end
    end else if (ahb_hresp) begin
      fail("ahb_hresp high with no transfer in its data phase");
    end
    if (ahb_addr_driven && ahb_hreadyout) begin
      ahb_data_req = ahb_queue.pop_front();
      ahb_data_valid = 1'b1;
      ahb_accept[ahb_data_req.id] = cycle;
    end
  endfunction

  // CYCLE
  function automatic void drive();
    run_generators();
    rst_n = rst_level;
    for (int q = 0; q < 8; q++) begin
      if (rst_level && desc_queue[q].size() != 0) begin
        if (desc_queue[q][0].offer_cycle < 0) begin
          desc_queue[q][0].offer_cycle = cycle;
          if (desc_queue[q][0].at_push && desc_queue[q][0].push_cycle != cycle)
            fail($sformatf("port %0d: descriptor pushed in cycle %0d first offered in cycle %0d", q,
                           desc_queue[q][0].push_cycle, cycle));
        end
        desc_valid[q] = 1'b1;
        desc_data[64*q +: 64] = desc_queue[q][0].data;
      end else begin
        desc_valid[q] = 1'b0;
        desc_data[64*q +: 64] = 64'h0;
      end
    end
    for (int e = 0; e < 32; e++) begin
      if (rst_level && ret_queue[e].size() != 0) begin
        ret_valid[e] = 1'b1;
        ret_data[21*e +: 21] = ret_queue[e][0].data;
      end else begin
        ret_valid[e] = 1'b0;
        ret_data[21*e +: 21] = 21'h0;
      end
    end
    ahb_drive();
  endfunction

  function automatic void sample();
    desc_t d;
    ret_t r;

    if (power_on)
      return;

    // Reset and initialization quiet rules
    if (!rst_level && cycle >= reset_cycle + 6) begin
      if (desc_ready != 8'h0 || ret_ready != 32'h0)
        fail($sformatf("desc_ready %h ret_ready %h while reset is asserted", desc_ready, ret_ready));
      if (grant_valid != 8'h0)
        fail($sformatf("grant_valid %h while reset is asserted", grant_valid));
    end
    if (rst_level && (desc_ready != 8'h0 || ret_ready != 32'h0)) begin
      if (!init_accepted)
        fail($sformatf("desc_ready %h ret_ready %h before initialization", desc_ready, ret_ready));
      if (first_ready_cycle < 0)
        first_ready_cycle = cycle;
    end

    for (int q = 0; q < 8; q++)
      if (grant_valid[q])
        process_grant(q, grant_mask[4*q +: 4]);

    for (int q = 0; q < 8; q++) begin
      if (!desc_valid[q])
        continue;
      if (desc_ready[q]) begin
        d = desc_queue[q].pop_front();
        d.transfer_cycle = cycle;
        in_flight[q].push_back(d);
        if (measure_on) begin
          if (measure_count[q] == 0)
            measure_first[q] = cycle;
          measure_last[q] = cycle;
          measure_count[q]++;
        end
      end else begin
        desc_stalls++;
        if (desc_queue[q][0].at_push && desc_queue[q][0].push_cycle == cycle)
          fail($sformatf("port %0d: desc_ready low in the cycle the descriptor had to transfer", q));
      end
    end

    for (int e = 0; e < 32; e++) begin
      if (ret_valid[e] && ret_ready[e]) begin
        r = ret_queue[e].pop_front();
        ret_transfer_cycle[r.tag] = cycle;
        account_return(e, r.data);
      end else if (ret_valid[e]) begin
        ret_stalls++;
      end
    end

    ahb_sample();
    egress_step();
  endfunction

  // Inputs change at the falling edge, and outputs are sampled a quarter period before the rising edge.
  event cycle_done;

  always @(negedge clk) begin
    drive();
    #(period_ns / 4.0);
    sample();
    cycle++;
    -> cycle_done;
  end

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) tick();
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  task automatic do_drain(int limit = 20000);
    int start;
    start = cycle;
    while (bench_busy()) begin
      if (cycle - start > limit) begin
        for (int q = 0; q < 8; q++)
          if (desc_queue[q].size() != 0 || in_flight[q].size() != 0)
            note($sformatf("port %0d: %0d descriptors queued, %0d waiting for a grant", q, desc_queue[q].size(),
                           in_flight[q].size()));
        for (int e = 0; e < 32; e++)
          if (ret_queue[e].size() != 0)
            note($sformatf("egress %0d: %0d returns queued", e, ret_queue[e].size()));
        fail($sformatf("drain did not finish within %0d cycles", limit));
        finish_run();
      end
      tick();
    end
    repeat (16) tick();
  endtask

  task automatic do_apply_reset(int length);
    rst_level = 1'b0;
    reset_cycle = cycle;
    tick();
    flush_all();
    repeat (length - 1) tick();
    rst_level = 1'b1;
    release_cycle = cycle;
    power_on = 1'b0;
    init_accepted = 1'b0;
    first_ready_cycle = -1;
    for (int i = 0; i < 8; i++) begin
      reg_dedicated[i] = 32'h0;
      reg_shared[i] = 32'h0;
    end
  endtask

  // REGISTER ACCESS
  task automatic do_ahb_wait(int id, output bit error, output logic [31:0] rdata);
    int start;
    start = cycle;
    while (!ahb_done[id]) begin
      if (cycle - start > 30000) begin
        fail("AHB transfer did not complete within 30000 cycles");
        finish_run();
      end
      tick();
    end
    error = ahb_error[id];
    rdata = ahb_rdata[id];
  endtask

  task automatic do_ahb_access(bit write, logic [15:0] addr, logic [31:0] wdata, output bit error,
                            output logic [31:0] rdata, input logic [2:0] size = 3'd2);
    int id;
    id = ahb_push(write, addr, wdata, size);
    do_ahb_wait(id, error, rdata);
  endtask

  task automatic do_reg_write(logic [15:0] addr, logic [31:0] data, bit expect_error = 1'b0);
    bit error;
    logic [31:0] rdata;
    do_ahb_access(1'b1, addr, data, error, rdata);
    if (error != expect_error)
      fail($sformatf("AHB write of %h to %h answered %s, expected %s", data, addr, response_name(error),
                     response_name(expect_error)));
  endtask

  task automatic do_reg_read(logic [15:0] addr, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    do_ahb_access(1'b0, addr, 32'h0, error, data);
    if (error != expect_error)
      fail($sformatf("AHB read of %h answered %s, expected %s", addr, response_name(error),
                     response_name(expect_error)));
  endtask

  task automatic do_reg_expect(logic [15:0] addr, logic [31:0] value);
    logic [31:0] data;
    do_reg_read(addr, data);
    if (data !== value)
      fail($sformatf("register %h reads %h, expected %h", addr, data, value));
  endtask

  task automatic do_expect_counters(int corrected, int uncorrectable, int saturated, int lost, int lost_header,
                                 int lost_data);
    do_reg_expect(ADDR_ERR_CORRECTED, corrected);
    do_reg_expect(ADDR_ERR_UNCORRECTABLE, uncorrectable);
    do_reg_expect(ADDR_ERR_SATURATED, saturated);
    do_reg_expect(ADDR_ERR_LOST, lost);
    do_reg_expect(ADDR_ERR_LOST_HEADER, lost_header);
    do_reg_expect(ADDR_ERR_LOST_DATA, lost_data);
  endtask

  task automatic do_window_read(int q, int egress, int channel, output int ded_header, output int bor_header,
                             output int ded_data, output int bor_data, output bit error, output int latency);
    bit header_error;
    bit data_error;
    logic [31:0] header_word;
    logic [31:0] data_word;
    int id;
    do_reg_write(ADDR_WINDOW_ADDRESS, window_address(q, egress, channel));
    id = ahb_push(1'b0, ADDR_WINDOW_HEADER, 32'h0);
    do_ahb_wait(id, header_error, header_word);
    latency = ahb_finish[id] - ahb_accept[id];
    id = ahb_push(1'b0, ADDR_WINDOW_DATA, 32'h0);
    do_ahb_wait(id, data_error, data_word);
    if (ahb_finish[id] - ahb_accept[id] > latency)
      latency = ahb_finish[id] - ahb_accept[id];
    if (!header_error && header_word[31:24] != 8'h0)
      fail($sformatf("WINDOW_HEADER unused bits set: %h", header_word));
    error = header_error | data_error;
    ded_header = header_word[11:0];
    bor_header = header_word[23:12];
    ded_data = data_word[15:0];
    bor_data = data_word[31:16];
  endtask

  task automatic do_window_expect(int q, int egress, int channel, int ded_header, int bor_header, int ded_data,
                               int bor_data);
    int dh, bh, dd, bd, latency;
    bit error;
    do_window_read(q, egress, channel, dh, bh, dd, bd, error, latency);
    if (error)
      fail($sformatf("window read of port %0d egress %0d channel %0d answered ERROR", q, egress, channel));
    else if (dh != ded_header || bh != bor_header || dd != ded_data || bd != bor_data)
      fail($sformatf("port %0d egress %0d channel %0d reads header %0d+%0d data %0d+%0d, expected %0d+%0d %0d+%0d",
                     q, egress, channel, dh, bh, dd, bd, ded_header, bor_header, ded_data, bor_data));
  endtask

  // Credit conservation for a quiet word: dedicated - borrowed = size - held, and borrowed <= held.
  task automatic do_check_word(int q, int key, inout int bor_header_sum, inout int bor_data_sum);
    int dh, bh, dd, bd, latency;
    int held_header, held_data;
    bit error;
    int egress;
    int channel;
    egress = key / 8;
    channel = key % 8;
    do_window_read(q, egress, channel, dh, bh, dd, bd, error, latency);
    held_header = granted_header[q][key] - returned_header[q][key];
    held_data = granted_data[q][key] - returned_data[q][key];
    if (error) begin
      fail($sformatf("window read of port %0d egress %0d channel %0d answered ERROR", q, egress, channel));
      return;
    end
    if (dh - bh != init_ded_header[channel] - held_header || bh > held_header ||
        dd - bd != init_ded_data[channel] - held_data || bd > held_data)
      fail($sformatf("port %0d egress %0d channel %0d holds header %0d+%0d data %0d+%0d with %0d/%0d credits out of %0d/%0d",
                     q, egress, channel, dh, bh, dd, bd, held_header, held_data, init_ded_header[channel],
                     init_ded_data[channel]));
    bor_header_sum += bh;
    bor_data_sum += bd;
  endtask

  // Reads every touched word of the listed ports (bit q of port_mask), at most stride apart, and every touched word
  // of bank full_bank.
  task automatic do_check_touched(logic [7:0] port_mask, int stride = 1, int full_bank = -1);
    int bor_header_sum;
    int bor_data_sum;
    int seen;
    for (int q = 0; q < 8; q++) begin
      if (!port_mask[q])
        continue;
      bor_header_sum = 0;
      bor_data_sum = 0;
      seen = 0;
      for (int k = 0; k < 256; k++) begin
        if (!touched[q][k])
          continue;
        if (seen % stride == 0 || (k / 8) % 4 == full_bank)
          do_check_word(q, k, bor_header_sum, bor_data_sum);
        seen++;
      end
      borrowed_header_sum[q] = bor_header_sum;
      borrowed_data_sum[q] = bor_data_sum;
      if (bor_header_sum > init_shared_header[q] || bor_data_sum > init_shared_data[q])
        fail($sformatf("port %0d: borrowed counts %0d/%0d exceed the shared sizes %0d/%0d", q, bor_header_sum,
                       bor_data_sum, init_shared_header[q], init_shared_data[q]));
    end
  endtask

  // Stops new traffic, lets everything in flight land, and takes returns seen so far as applied.
  task automatic do_quiesce(bit hold_returns);
    for (int q = 0; q < 8; q++)
      gen_on[q] = 1'b0;
    egress_paused = hold_returns;
    do_drain();
    wait_cycles(40);
    for (int q = 0; q < 8; q++) begin
      for (int k = 0; k < 256; k++) begin
        synced_header[q][k] = returned_header[q][k];
        synced_data[q][k] = returned_data[q][k];
      end
    end
  endtask

  // BRING-UP
  task automatic do_write_sizes();
    for (int c = 0; c < 8; c++)
      do_reg_write(ADDR_DEDICATED + 16'(4 * c), size_word(plan_ded_header[c], plan_ded_data[c]));
    for (int q = 0; q < 8; q++)
      do_reg_write(ADDR_SHARED + 16'(4 * q), size_word(plan_shared_header[q], plan_shared_data[q]));
  endtask

  task automatic do_initialize();
    logic [31:0] status;
    int start;
    do_reg_write(ADDR_COMMAND, 32'h1);
    start = cycle;
    do begin
      do_reg_read(ADDR_STATUS, status);
      if (status[1:0] == 2'b00)
        fail("STATUS shows neither busy nor initialized after the initialize command");
      if (status[1:0] == 2'b11)
        fail("STATUS shows busy and initialized together");
      if (cycle - start > 20000) begin
        fail("initialization did not complete within 20000 cycles");
        finish_run();
      end
    end while (!status[0]);
    note($sformatf("initialization took %0d cycles", cycle - start));
  endtask

  task automatic do_bring_up();
    do_apply_reset(12);
    do_write_sizes();
    do_initialize();
    wait_cycles(8);
  endtask

  function automatic void plan_sizes(int ded_header, int ded_data, int shared_header, int shared_data);
    for (int i = 0; i < 8; i++) begin
      plan_ded_header[i] = ded_header;
      plan_ded_data[i] = ded_data;
      plan_shared_header[i] = shared_header;
      plan_shared_data[i] = shared_data;
    end
  endfunction

  function automatic void start_egress(int delay_min, int delay_max, int split_pct, int gap);
    egress_on = 1'b1;
    egress_paused = 1'b0;
    egress_delay_min = delay_min;
    egress_delay_max = delay_max;
    egress_split_pct = split_pct;
    egress_gap = gap;
  endfunction

  function automatic void start_generators(int mode);
    gen_mode = mode;
    for (int q = 0; q < 8; q++)
      gen_on[q] = 1'b1;
  endfunction

  function automatic void stop_generators();
    for (int q = 0; q < 8; q++)
      gen_on[q] = 1'b0;
  endfunction

  // SERVICE
  // The register and pool-word helpers run in one service process, so that their code exists once and is not
  // copied into every test that calls them.
  localparam int SVC_DRAIN = 1;
  localparam int SVC_RESET = 2;
  localparam int SVC_AHB_WAIT = 3;
  localparam int SVC_AHB_ACCESS = 4;
  localparam int SVC_REG_WRITE = 5;
  localparam int SVC_REG_READ = 6;
  localparam int SVC_REG_EXPECT = 7;
  localparam int SVC_COUNTERS = 8;
  localparam int SVC_WINDOW_READ = 9;
  localparam int SVC_WINDOW_EXPECT = 10;
  localparam int SVC_CHECK_TOUCHED = 11;
  localparam int SVC_QUIESCE = 12;
  localparam int SVC_WRITE_SIZES = 13;
  localparam int SVC_INITIALIZE = 14;
  localparam int SVC_BRING_UP = 15;

  int          svc_kind;
  logic [31:0] svc_arg [8];
  logic [31:0] svc_out [8];
  event        svc_start;
  event        svc_end;

  task automatic service(int kind);
    svc_kind = kind;
    -> svc_start;
    @(svc_end);
  endtask

  initial begin
    bit error;
    logic [31:0] data;
    int values [6];
    forever begin
      @(svc_start);
      case (svc_kind)
        SVC_DRAIN: do_drain(svc_arg[0]);
        SVC_RESET: do_apply_reset(svc_arg[0]);
        SVC_AHB_WAIT: begin
          do_ahb_wait(svc_arg[0], error, data);
          svc_out[0] = 32'(error);
          svc_out[1] = data;
        end
        SVC_AHB_ACCESS: begin
          do_ahb_access(svc_arg[0][0], svc_arg[1][15:0], svc_arg[2], error, data, svc_arg[3][2:0]);
          svc_out[0] = 32'(error);
          svc_out[1] = data;
        end
        SVC_REG_WRITE: do_reg_write(svc_arg[0][15:0], svc_arg[1], svc_arg[2][0]);
        SVC_REG_READ: begin
          do_reg_read(svc_arg[0][15:0], data, svc_arg[1][0]);
          svc_out[0] = data;
        end
        SVC_REG_EXPECT: do_reg_expect(svc_arg[0][15:0], svc_arg[1]);
        SVC_COUNTERS: do_expect_counters(svc_arg[0], svc_arg[1], svc_arg[2], svc_arg[3], svc_arg[4], svc_arg[5]);
        SVC_WINDOW_READ: begin
          do_window_read(svc_arg[0], svc_arg[1], svc_arg[2], values[0], values[1], values[2], values[3], error,
                         values[4]);
          for (int i = 0; i < 5; i++)
            svc_out[i] = values[i];
          svc_out[5] = 32'(error);
        end
        SVC_WINDOW_EXPECT: do_window_expect(svc_arg[0], svc_arg[1], svc_arg[2], svc_arg[3], svc_arg[4], svc_arg[5],
                                            svc_arg[6]);
        SVC_CHECK_TOUCHED: do_check_touched(svc_arg[0][7:0], svc_arg[1], svc_arg[2]);
        SVC_QUIESCE: do_quiesce(svc_arg[0][0]);
        SVC_WRITE_SIZES: do_write_sizes();
        SVC_INITIALIZE: do_initialize();
        SVC_BRING_UP: do_bring_up();
        default: fail($sformatf("unknown service %0d", svc_kind));
      endcase
      -> svc_end;
    end
  end

  task automatic drain(int limit = 20000);
    svc_arg[0] = limit;
    service(SVC_DRAIN);
  endtask

  task automatic apply_reset(int length);
    svc_arg[0] = length;
    service(SVC_RESET);
  endtask

  task automatic ahb_wait(int id, output bit error, output logic [31:0] rdata);
    svc_arg[0] = id;
    service(SVC_AHB_WAIT);
    error = svc_out[0][0];
    rdata = svc_out[1];
  endtask

  task automatic ahb_access(bit write, logic [15:0] addr, logic [31:0] wdata, output bit error,
                            output logic [31:0] rdata, input logic [2:0] size = 3'd2);
    svc_arg[0] = 32'(write);
    svc_arg[1] = 32'(addr);
    svc_arg[2] = wdata;
    svc_arg[3] = 32'(size);
    service(SVC_AHB_ACCESS);
    error = svc_out[0][0];
    rdata = svc_out[1];
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data, bit expect_error = 1'b0);
    svc_arg[0] = 32'(addr);
    svc_arg[1] = data;
    svc_arg[2] = 32'(expect_error);
    service(SVC_REG_WRITE);
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data, input bit expect_error = 1'b0);
    svc_arg[0] = 32'(addr);
    svc_arg[1] = 32'(expect_error);
    service(SVC_REG_READ);
    data = svc_out[0];
  endtask

  task automatic reg_expect(logic [15:0] addr, logic [31:0] value);
    svc_arg[0] = 32'(addr);
    svc_arg[1] = value;
    service(SVC_REG_EXPECT);
  endtask

  task automatic expect_counters(int corrected, int uncorrectable, int saturated, int lost, int lost_header,
                                 int lost_data);
    svc_arg[0] = corrected;
    svc_arg[1] = uncorrectable;
    svc_arg[2] = saturated;
    svc_arg[3] = lost;
    svc_arg[4] = lost_header;
    svc_arg[5] = lost_data;
    service(SVC_COUNTERS);
  endtask

  task automatic window_read(int q, int egress, int channel, output int ded_header, output int bor_header,
                             output int ded_data, output int bor_data, output bit error, output int latency);
    svc_arg[0] = q;
    svc_arg[1] = egress;
    svc_arg[2] = channel;
    service(SVC_WINDOW_READ);
    ded_header = svc_out[0];
    bor_header = svc_out[1];
    ded_data = svc_out[2];
    bor_data = svc_out[3];
    latency = svc_out[4];
    error = svc_out[5][0];
  endtask

  task automatic window_expect(int q, int egress, int channel, int ded_header, int bor_header, int ded_data,
                               int bor_data);
    svc_arg[0] = q;
    svc_arg[1] = egress;
    svc_arg[2] = channel;
    svc_arg[3] = ded_header;
    svc_arg[4] = bor_header;
    svc_arg[5] = ded_data;
    svc_arg[6] = bor_data;
    service(SVC_WINDOW_EXPECT);
  endtask

  task automatic check_touched(logic [7:0] port_mask, int stride = 1, int full_bank = -1);
    svc_arg[0] = 32'(port_mask);
    svc_arg[1] = stride;
    svc_arg[2] = full_bank;
    service(SVC_CHECK_TOUCHED);
  endtask

  task automatic quiesce(bit hold_returns);
    svc_arg[0] = 32'(hold_returns);
    service(SVC_QUIESCE);
  endtask

  task automatic write_sizes();
    service(SVC_WRITE_SIZES);
  endtask

  task automatic initialize();
    service(SVC_INITIALIZE);
  endtask

  task automatic bring_up();
    service(SVC_BRING_UP);
  endtask

  // TEST: WORKLOAD
  localparam int workload_header [8] = '{2730, 1365, 3855, 2288, 3276, 819, 3640, 1991};
  localparam int workload_data [8] = '{43690, 21845, 61680, 3855, 52428, 13107, 65280, 4095};

  task automatic test_workload();
    int traffic_cycles;
    int start;
    real interval;
    real slowest;

    // Every bit of the dedicated counts is set in some of the channels used (0 to 3) and clear in others, so that
    // every pool RAM stores both values of every count bit.
    plan_sizes(3000, 60000, 50, 500);
    foreach (workload_header[c]) begin
      plan_ded_header[c] = workload_header[c];
      plan_ded_data[c] = workload_data[c];
    end
    bring_up();
    scoreboard_on = 1'b1;
    start_egress(12, 40, 0, 0);

    // Phase one hits the same four words on every descriptor of a port, so that reads meet writes at one edge.
    for (int q = 0; q < 8; q++) begin
      for (int b = 0; b < 4; b++) begin
        fixed_egress[q][b] = urange(0, 3) * 4 + b;
        fixed_channel[q][b] = urange(0, 3);
      end
    end
    traffic_cycles = 3000;
    start = cycle;
    fixed_until = start + 1000;
    $display("FIGURE workload_start_ns %0d", int'($realtime));
    start_generators(GEN_WORKLOAD);
    wait_cycles(100);
    measure_on = 1'b1;
    wait_cycles(traffic_cycles - 100);
    measure_on = 1'b0;
    stop_generators();
    $display("FIGURE workload_end_ns %0d", int'($realtime));

    slowest = 0.0;
    for (int q = 0; q < 8; q++) begin
      if (measure_count[q] < 2) begin
        fail($sformatf("port %0d accepted %0d descriptors while measured", q, measure_count[q]));
        continue;
      end
      interval = real'(measure_last[q] - measure_first[q]) / real'(measure_count[q] - 1);
      if (interval > slowest)
        slowest = interval;
    end
    $display("FIGURE flit_interval_cycles %.3f", slowest);
    if (slowest > 2.0)
      fail($sformatf("slowest port accepts a descriptor every %.3f cycles, more than 2.0", slowest));

    drain();
    wait_cycles(40);
    if (messages_denied != 0)
      fail($sformatf("%0d messages denied in the workload, which never runs short of credits", messages_denied));
    note($sformatf("%0d messages granted", messages_granted));
    expect_counters(0, 0, 0, 0, 0, 0);

    // Every credit came back, so every touched word reads as initialized.
    check_touched(8'hFF);
  endtask

  // RETURNS FROM EVERY EGRESS PORT
  // Each ingress port takes one return at a time from every egress port in turn, so each arbiter sees a lone request
  // from all 32 positions. Channel 6 holds one header credit. The debit transferred two cycles after the return is
  // checked seven cycles after it, so it must see the returned credit.
  task automatic lone_returns();
    int rets [8];
    int push;
    for (int q = 0; q < 8; q++)
      for (int j = 0; j < 8; j++)
        void'(send_desc(q, {message(4 * j + 3, 6, 1, 0), message(4 * j + 2, 6, 1, 0), message(4 * j + 1, 6, 1, 0),
                            message(4 * j, 6, 1, 0)}, 15));
    drain();
    for (int s = 0; s < 32; s++) begin
      push = cycle;
      for (int q = 0; q < 8; q++)
        rets[q] = send_ret((s + 4 * q) % 32, credit_return(q, 6, 1, 0));
      wait_cycles(2);
      for (int q = 0; q < 8; q++) begin
        if (!ret_transfer_cycle.exists(rets[q]) || ret_transfer_cycle[rets[q]] != push)
          fail($sformatf("return from egress %0d to port %0d not taken in the cycle it was offered", (s + 4 * q) % 32,
                         q));
        void'(send_desc(q, {48'h0, message((s + 4 * q) % 32, 6, 1, 0)}, 1, 1'b1));
      end
      wait_cycles(2);
    end
    drain(2000);
  endtask

  // SHADOW SWEEPS
  // Channels 5 and 6 hold two and one header credits, so a message for three is denied, while a message for none is
  // granted unless it is shadowed. The scoreboard judges every message by the cycles in which its descriptor was
  // first offered and the denials of its pool were granted. Word i (0 to 14) of port q in bank b is egress
  // 4((i + q) mod 8) + b, channel 5 for i < 8 and 6 above; its neighbour on channel 7 is never denied.
  function automatic logic [15:0] shadow_message(int q, int bank, int word, int header, bit neighbour = 1'b0);
    int channel;
    channel = neighbour ? 7 : (word < 8) ? 5 : 6;
    return message(4 * ((word + q) % 8) + bank, channel, header, 0);
  endfunction

  function automatic logic [63:0] shadow_descriptor(int q, int bank, int first, int header, bit neighbour = 1'b0);
    return {shadow_message(q, bank, first + 3, header, neighbour), shadow_message(q, bank, first + 2, header, neighbour),
            shadow_message(q, bank, first + 1, header, neighbour), shadow_message(q, bank, first, header, neighbour)};
  endfunction

  task automatic shadow_sweep();
    int shadowed_before;
    int other;
    int last_denial [8];
    int step [8];
    int due [8];
    bit waiting;

    shadowed_before = messages_shadowed;
    for (int b = 0; b < 4; b++) begin
      other = (b + 1) % 4;

      // Up to twelve live denials in one bank, looked up by later descriptors inside and outside their shadows
      for (int q = 0; q < 8; q++) begin
        void'(send_desc(q, shadow_descriptor(q, b, 0, 3), 0));
        void'(send_desc(q, shadow_descriptor(q, b, 4, 3), 0));
        void'(send_desc(q, shadow_descriptor(q, b, 8, 3), 0));
        void'(send_desc(q, shadow_descriptor(q, b, 8, 0)));
        void'(send_desc(q, shadow_descriptor(q, b, 4, 0)));
        void'(send_desc(q, shadow_descriptor(q, b, 0, 0)));
        void'(send_desc(q, shadow_descriptor(q, b, 8, 0, 1'b1)));
      end
      drain();
      for (int q = 0; q < 8; q++) begin
        void'(send_desc(q, shadow_descriptor(q, b, 0, 3), 0));
        void'(send_desc(q, shadow_descriptor(q, b, 4, 3), 0));
        void'(send_desc(q, shadow_descriptor(q, b, 4, 0)));
        void'(send_desc(q, shadow_descriptor(q, b, 0, 0)));
        void'(send_desc(q, shadow_descriptor(q, b, 4, 0, 1'b1)));
      end
      drain();
      for (int q = 0; q < 8; q++) begin
        void'(send_desc(q, shadow_descriptor(q, b, 0, 3), 0));
        void'(send_desc(q, shadow_descriptor(q, b, 0, 0)));
        void'(send_desc(q, shadow_descriptor(q, b, 0, 0, 1'b1)));
        void'(send_desc(q, {shadow_message(q, b, 3, 0), shadow_message(q, other, 2, 0), shadow_message(q, b, 1, 0, 1'b1),
                            shadow_message(q, b, 0, 0)}));
      end
      drain();

      // Fifteen live denials, the most that one bank can hold: every later descriptor is offered before the first
      // denial's grant while the second holds only three messages in the bank.
      for (int q = 0; q < 8; q++) begin
        void'(send_desc(q, shadow_descriptor(q, b, 0, 3), 0));
        void'(send_desc(q, shadow_descriptor(q, b, 4, 3) & 64'h0000_FFFF_FFFF_FFFF, 0));
        void'(send_desc(q, shadow_descriptor(q, b, 7, 3), 0));
        void'(send_desc(q, shadow_descriptor(q, b, 11, 3), 0));
        void'(send_desc(q, shadow_descriptor(q, b, 11, 0)));
        void'(send_desc(q, shadow_descriptor(q, b, 7, 0)));
        void'(send_desc(q, shadow_descriptor(q, b, 3, 0)));
      end
      drain();

      // A denial followed by ten descriptors that leave its bank idle: the shadow must still end at its grant.
      for (int q = 0; q < 8; q++) begin
        void'(send_desc(q, {48'h0, shadow_message(q, b, 0, 3)}, 0));
        for (int i = 0; i < 10; i++)
          void'(send_desc(q, {48'h0, shadow_message(q, other, i % 4, 0)}, 1));
      end
      drain();
      for (int q = 0; q < 8; q++)
        void'(send_desc(q, {48'h0, shadow_message(q, b, 0, 0)}, 1));
      drain();

      // A return to a denied pool inside its shadow window, with a younger descriptor in flight, does not extend
      // the shadow past the denial's grant (cycle a + 7).
      for (int q = 0; q < 8; q++)
        void'(send_desc(q, {48'h0, shadow_message(q, b, 1, 1)}, 1));
      drain();
      for (int q = 0; q < 8; q++)
        void'(send_desc(q, {48'h0, shadow_message(q, b, 1, 3)}, 0, 1'b1));
      wait_cycles(2);
      for (int q = 0; q < 8; q++) begin
        void'(send_desc(q, {48'h0, shadow_message(q, other, 1, 0)}, 1, 1'b1));
        void'(send_ret(4 * ((1 + q) % 8) + b, credit_return(q, 5, 1, 0)));
      end
      wait_cycles(6);
      for (int q = 0; q < 8; q++)
        void'(send_desc(q, {48'h0, shadow_message(q, b, 1, 0)}, 1, 1'b1));
      drain();

      // Returns to the fifteenth live denial's word, checked while the next descriptor waits in another bank. The
      // returns carry no credits and must not shadow, so a message to that word offered in the cycle after the
      // denial's grant is granted, though the descriptor in between has no grant yet.
      for (int q = 0; q < 8; q++) begin
        void'(send_desc(q, shadow_descriptor(q, b, 0, 3), 0));
        void'(send_desc(q, shadow_descriptor(q, b, 4, 3) & 64'h0000_FFFF_FFFF_FFFF, 0));
        void'(send_desc(q, shadow_descriptor(q, b, 7, 3), 0));
        last_denial[q] = send_desc(q, shadow_descriptor(q, b, 11, 3), 0);
        void'(send_desc(q, shadow_descriptor(q, other, 0, 0), 15));
        step[q] = 0;
      end
      do begin
        waiting = 1'b0;
        for (int q = 0; q < 8; q++) begin
          case (step[q])
            0: if (desc_queue[q].size() <= 1) begin
              due[q] = cycle + 2;
              step[q] = 1;
            end
            1: if (cycle >= due[q]) begin
              for (int i = 0; i < 4; i++)
                void'(send_ret(4 * ((14 + q) % 8) + b, credit_return(q, 6, 0, 0)));
              step[q] = 2;
            end
            2: if (tag_grant_cycle.exists(last_denial[q])) begin
              void'(send_desc(q, {48'h0, shadow_message(q, b, 14, 0)}, 1));
              step[q] = 3;
            end
            default: ;
          endcase
          if (step[q] != 3)
            waiting = 1'b1;
        end
        tick();
      end while (waiting);
      drain();
    end
    // Eighteen messages of each port and bank are offered inside a shadow when the ports run at full speed.
    note($sformatf("shadow sweep: %0d messages shadowed", messages_shadowed - shadowed_before));
    if (messages_shadowed - shadowed_before < 8 * 4 * 18)
      fail("shadow sweep shadowed fewer messages than it was built for");
  endtask

  // TEST: LATENCY
  task automatic test_latency();
    int tag;
    int return_tag;
    int transfer;
    int check;
    int latency;
    int first_latency;
    bit granted;
    int worst_return;

    plan_sizes(100, 1000, 0, 0);
    plan_ded_header[PROBE_CHANNEL] = 1;
    plan_ded_data[PROBE_CHANNEL] = 0;
    plan_ded_header[5] = 2;
    plan_ded_data[5] = 0;
    plan_ded_header[6] = 1;
    plan_ded_data[6] = 0;
    bring_up();
    scoreboard_on = 1'b1;

    // Grant latency, one descriptor at a time on every port
    max_uncontended_latency = 0;
    for (int pattern = 0; pattern < 7; pattern++) begin
      for (int q = 0; q < 8; q++) begin
        case (pattern)
          0: void'(send_desc(q, {message(3, 0, 1, 2), message(2, 0, 1, 2), message(1, 0, 1, 2), message(0, 0, 1, 2)},
                             15, 1'b1, 1'b1));
          1: void'(send_desc(q, {message(4, 1, 3, 31), message(13, 2, 0, 0), message(26, 3, 2, 7), message(31, 4, 1, 1)},
                             15, 1'b1, 1'b1));
          2: void'(send_desc(q, {16'h0, 16'h0, message(5, 0, 1, 1), 16'h0}, 2, 1'b1, 1'b1));
          3: void'(send_desc(q, 64'h0, 0, 1'b1, 1'b1));
          4: void'(send_desc(q, {message(8, 1, 1, 1), message(2, 1, 1, 1), message(4, 1, 1, 1), message(1, 1, 1, 1)},
                             15, 1'b1, 1'b1));
          5: void'(send_desc(q, {message(14, 2, 1, 1), message(10, 2, 1, 1), message(6, 2, 1, 1), message(2, 2, 1, 1)},
                             15, 1'b1, 1'b1));
          default: void'(send_desc(q, {message(7, 3, 1, 1), message(7, 3, 1, 1), message(7, 3, 1, 1), message(7, 3, 1, 1)},
                                   15, 1'b1, 1'b1));
        endcase
      end
      drain();
    end
    $display("FIGURE grant_latency_cycles %0d", max_uncontended_latency);
    if (max_uncontended_latency > 8 || max_uncontended_latency == 0)
      fail($sformatf("grant latency without contention is %0d cycles, bound 8", max_uncontended_latency));

    // Return latency: return one header credit to an empty pool and offer a message for it at a growing distance.
    // The check of a descriptor is two cycles before its grant, and the latency is that check cycle less the return's
    // transfer cycle, plus one for the write.
    worst_return = 0;
    for (int q = 0; q < 8; q += 6) begin
      void'(send_desc(q, {48'h0, message(9, PROBE_CHANNEL, 1, 0)}, 1));
      drain();
      first_latency = -1;
      for (int offset = 0; offset <= 9; offset++) begin
        return_tag = send_ret(9, credit_return(q, PROBE_CHANNEL, 1, 0));
        wait_cycles(offset);
        tag = send_desc(q, {48'h0, message(9, PROBE_CHANNEL, 1, 0)}, -1, 1'b1, 1'b1);
        drain();
        transfer = ret_transfer_cycle[return_tag];
        check = tag_grant_cycle[tag] - 2;
        latency = check - transfer + 1;
        granted = tag_grant_mask[tag][0];
        if (granted && first_latency < 0)
          first_latency = latency;
        if (!granted && first_latency >= 0)
          fail($sformatf("port %0d: message checked %0d cycles after the return denied, though an earlier one was granted",
                         q, check - transfer));
        if (!granted && latency >= 10)
          fail($sformatf("port %0d: returned credit not visible to a check %0d cycles after the return", q,
                         check - transfer));
        if (!granted) begin
          void'(send_desc(q, {48'h0, message(9, PROBE_CHANNEL, 1, 0)}, 1));
          drain();
        end
      end
      note($sformatf("port %0d: return latency %0d cycles", q, first_latency));
      if (first_latency < 0)
        fail($sformatf("port %0d: no message was granted on the returned credit", q));
      else if (first_latency > worst_return)
        worst_return = first_latency;
    end
    $display("FIGURE return_latency_cycles %0d", worst_return);
    if (worst_return > 10)
      fail($sformatf("return latency %0d cycles, bound 10", worst_return));

    lone_returns();
    shadow_sweep();
    expect_counters(0, 0, 0, 0, 0, 0);
  endtask

  // TEST: ONE BANK
  // Every message goes to bank 0, so debits could take every slot of that bank. A waiting op takes the slot after at
  // most two debits, so each op ahead costs at most three cycles. With returns limited to one every four cycles per
  // port, a return has at most one return and one configuration op ahead, plus one cycle of arbitration in the top:
  // 10 + 2 + 2 x 3 + 1 = 19 cycles (PROBE_BOUND). A window read has at most a full return queue (4) ahead of it.
  task automatic test_one_bank();
    int dh, bh, dd, bd, latency;
    int quiet_latency;
    int read_bound;
    int worst_read;
    int reads;
    int q;
    int egress;
    int channel;
    int stop;
    bit error;

    plan_sizes(100, 1000, 0, 0);
    for (int c = 0; c < 4; c++) begin
      plan_ded_header[c] = 4000;
      plan_ded_data[c] = 60000;
    end
    plan_ded_header[PROBE_CHANNEL] = 1;
    plan_ded_data[PROBE_CHANNEL] = 0;
    bring_up();
    scoreboard_on = 1'b1;

    quiet_latency = 0;
    for (int i = 0; i < 4; i++) begin
      window_read(2 * i, 4 * i, i, dh, bh, dd, bd, error, latency);
      if (error)
        fail("window read answered ERROR on a quiet system");
      if (latency > quiet_latency)
        quiet_latency = latency;
    end
    read_bound = quiet_latency + 2 + 3 * 4;
    note($sformatf("window read takes %0d cycles when quiet, bound under load %0d", quiet_latency, read_bound));

    for (int p = 0; p < 8; p++) begin
      void'(send_desc(p, {48'h0, message(PROBE_EGRESS, PROBE_CHANNEL, 1, 0)}, 1));
      probe_state[p] = 0;
      probe_next[p] = cycle + urange(10, 30);
      probe_count[p] = 0;
    end
    drain();

    start_egress(10, 30, 0, 4);
    egress_skip_channel = PROBE_CHANNEL;
    probe_on = 1'b1;
    start_generators(GEN_ONE_BANK);

    worst_read = 0;
    reads = 0;
    stop = cycle + 1200;
    while (cycle < stop) begin
      q = urange(0, 7);
      egress = urange(0, 3) * 4;
      channel = urange(0, 3);
      window_read(q, egress, channel, dh, bh, dd, bd, error, latency);
      reads++;
      if (error)
        fail($sformatf("window read of port %0d egress %0d channel %0d answered ERROR", q, egress, channel));
      if (latency > worst_read)
        worst_read = latency;
      if (latency > read_bound)
        fail($sformatf("window read took %0d cycles under one-bank load, bound %0d", latency, read_bound));
      if (dh > init_ded_header[channel] || dd > init_ded_data[channel] || bh != 0 || bd != 0)
        fail($sformatf("port %0d egress %0d channel %0d reads header %0d+%0d data %0d+%0d mid-traffic", q, egress,
                       channel, dh, bh, dd, bd));
      wait_cycles(urange(0, 6));
    end
    note($sformatf("%0d window reads under load, slowest %0d cycles", reads, worst_read));

    // Unthrottled returns: only liveness and conservation are checked here. Every port takes every bank in turn.
    probe_on = 1'b0;
    egress_gap = 0;
    for (int phase = 0; phase < 4; phase++) begin
      for (int p = 0; p < 8; p++)
        one_bank_lane[p] = (p + phase) % 4;
      wait_cycles(100);
    end

    // With returns held back, a window read waits for at most two debits in a row in its bank.
    egress_paused = 1'b1;
    wait_cycles(40);
    worst_read = 0;
    for (int phase = 0; phase < 4; phase++) begin
      for (int p = 0; p < 8; p++)
        one_bank_lane[p] = (p + phase) % 4;
      wait_cycles(12);
      for (int p = 0; p < 8; p++) begin
        for (int i = 0; i < 2; i++) begin
          window_read(p, 4 * urange(0, 3) + one_bank_lane[p], urange(0, 3), dh, bh, dd, bd, error, latency);
          if (error)
            fail($sformatf("window read of port %0d answered ERROR", p));
          if (latency > worst_read)
            worst_read = latency;
          if (latency > quiet_latency + 2)
            fail($sformatf("window read of port %0d bank %0d took %0d cycles under debits alone, %0d when quiet", p,
                           one_bank_lane[p], latency, quiet_latency));
        end
      end
    end
    note($sformatf("window reads under debits alone take up to %0d cycles", worst_read));
    egress_paused = 1'b0;
    stop_generators();
    drain();
    for (int p = 0; p < 8; p++) begin
      note($sformatf("port %0d: %0d return probes landed within %0d cycles", p, probe_count[p], PROBE_BOUND));
      if (probe_count[p] < 10)
        fail($sformatf("port %0d: only %0d return probes completed", p, probe_count[p]));
    end
    quiesce(1'b0);
    expect_counters(0, 0, 0, 0, 0, 0);
    check_touched(8'hFF, 4, 0);
  endtask

  // TEST: ERROR INJECTION
  task automatic test_ecc();
    logic [31:0] data;

    plan_sizes(20, 200, 0, 0);
    plan_ded_header[7] = 4095;
    plan_ded_data[7] = 65535;
    bring_up();
    scoreboard_on = 1'b0;
    expect_counters(0, 0, 0, 0, 0, 0);

    // Double-bit error in port 5, egress 10, channel 3 (bank 2)
    reg_write(ADDR_WINDOW_ADDRESS, window_address(5, 10, 3));
    reg_write(ADDR_WINDOW_INVERT, invert_bits(2, 1'b1, 30, 1'b1));
    expect_counters(0, 0, 0, 0, 0, 0);
    reg_read(ADDR_WINDOW_HEADER, data, 1'b1);
    reg_read(ADDR_WINDOW_DATA, data, 1'b1);
    expect_counters(0, 2, 0, 0, 0, 0);

    // Two messages of one descriptor: the second forwards the first's poisoned result, without another event.
    void'(send_desc(5, {16'h0, message(3, 3, 1, 1), message(10, 3, 1, 1), message(10, 3, 1, 1)}, 4'b0100));
    drain();
    expect_counters(0, 3, 0, 0, 0, 0);

    // A lone return is lost with its amount.
    void'(send_ret(10, credit_return(5, 3, 2, 7)));
    drain();
    expect_counters(0, 4, 0, 1, 2, 7);

    // Descriptors two cycles apart, and a return among them: only the first reads the SRAM, the rest forward.
    void'(send_desc(5, {32'h0, message(3, 3, 1, 1), message(10, 3, 1, 1)}, 4'b0010, 1'b1));
    wait_cycles(2);
    void'(send_desc(5, {32'h0, message(3, 3, 1, 1), message(10, 3, 1, 1)}, 4'b0010, 1'b1));
    void'(send_ret(10, credit_return(5, 3, 1, 2)));
    wait_cycles(2);
    void'(send_desc(5, {32'h0, message(3, 3, 1, 1), message(10, 3, 1, 1)}, 4'b0010, 1'b1));
    drain();
    expect_counters(0, 5, 0, 2, 3, 9);

    // Nothing wrote the word back.
    reg_write(ADDR_WINDOW_ADDRESS, window_address(5, 10, 3));
    reg_read(ADDR_WINDOW_HEADER, data, 1'b1);
    reg_write(ADDR_WINDOW_INVERT, invert_bits(7, 1'b1, 0, 1'b0), 1'b1);
    expect_counters(0, 7, 0, 2, 3, 9);
    window_expect(5, 3, 3, 16, 0, 196, 0);

    // Single-bit error in a data bit: corrected and written back by the first read.
    reg_write(ADDR_WINDOW_ADDRESS, window_address(6, 0, 0));
    reg_write(ADDR_WINDOW_INVERT, invert_bits(45, 1'b1, 0, 1'b0));
    window_expect(6, 0, 0, 20, 0, 200, 0);
    expect_counters(1, 7, 0, 2, 3, 9);

    // Single-bit error in a check bit
    reg_write(ADDR_WINDOW_ADDRESS, window_address(6, 1, 1));
    reg_write(ADDR_WINDOW_INVERT, invert_bits(60, 1'b0, 60, 1'b1));
    void'(send_desc(6, {48'h0, message(1, 1, 2, 5)}, 1));
    drain();
    expect_counters(2, 7, 0, 2, 3, 9);
    window_expect(6, 1, 1, 18, 0, 195, 0);

    // Single-bit error met by a debit: corrected, debited and written back.
    reg_write(ADDR_WINDOW_ADDRESS, window_address(6, 2, 2));
    reg_write(ADDR_WINDOW_INVERT, invert_bits(0, 1'b1, 0, 1'b0));
    void'(send_desc(6, {48'h0, message(2, 2, 1, 3)}, 1));
    drain();
    window_expect(6, 2, 2, 19, 0, 197, 0);
    expect_counters(3, 7, 0, 2, 3, 9);

    // Invert keeps counts changed by traffic in flight.
    reg_write(ADDR_WINDOW_ADDRESS, window_address(7, 5, 4));
    void'(send_desc(7, {48'h0, message(5, 4, 3, 31)}, 1));
    reg_write(ADDR_WINDOW_INVERT, invert_bits(12, 1'b1, 0, 1'b0));
    drain();
    window_expect(7, 5, 4, 17, 0, 169, 0);
    expect_counters(4, 7, 0, 2, 3, 9);

    expected_corrected = 4;
    expected_uncorrectable = 7;
    expected_saturated = 0;
    expected_lost = 2;
    expected_lost_header = 3;
    expected_lost_data = 9;
    ecc_single_bit_walk();
    ecc_double_bit_sweep();
    ecc_saturation_sweep();
    ecc_invert_under_traffic();
  endtask

  // ERROR SWEEPS
  // Words of the sweeps, one per port and bank for each purpose. A word of bank b has an egress port 4k + b.
  function automatic int sweep_egress(int group, int bank);
    return 4 * (group % 8) + bank;
  endfunction

  task automatic expect_tracked_counters();
    expect_counters(expected_corrected, expected_uncorrectable, expected_saturated, expected_lost, expected_lost_header,
                    expected_lost_data);
  endtask

  // Descriptors on the ports in port_mask, all transferred in one cycle, each with count[q] messages to the words
  // of banks 0 up (egress sweep_egress(q + shift, b), channel).
  task automatic burst(logic [7:0] port_mask, int count [8], int shift, int channel, int header, int data,
                       bit granted);
    logic [63:0] descriptor;
    for (int q = 0; q < 8; q++) begin
      if (!port_mask[q])
        continue;
      descriptor = '0;
      for (int b = 0; b < count[q]; b++)
        descriptor[16 * (3 - b) +: 16] = message(sweep_egress(q + shift, b), channel, header, data);
      void'(send_desc(q, descriptor, granted ? int'({4'b0, descriptor[63], descriptor[47], descriptor[31],
                                                      descriptor[15]}) : 0, 1'b1));
    end
    drain();
  endtask

  // Single-bit errors walked over all 64 codeword bits of one word (channel 5) in every bank. Each invert takes
  // the word as a read does, so it corrects the error that the previous invert left, and answers ERROR if the
  // correction fails.
  task automatic ecc_single_bit_walk();
    int ids [$];
    int first;
    int count [8];
    bit error;
    logic [31:0] data;

    for (int q = 0; q < 8; q++) begin
      for (int b = 0; b < 4; b++) begin
        reg_write(ADDR_WINDOW_ADDRESS, window_address(q, sweep_egress(q, b), 5));
        ids.delete();
        first = 9 * (4 * q + b);
        for (int j = 0; j < 64; j++)
          ids.push_back(ahb_push(1'b1, ADDR_WINDOW_INVERT, invert_bits((first + 37 * j) % 64, 1'b1, 0, 1'b0)));
        foreach (ids[i]) begin
          ahb_wait(ids[i], error, data);
          if (error)
            fail($sformatf("port %0d bank %0d: invert of bit %0d answered ERROR after a single-bit error in bit %0d",
                           q, b, (first + 37 * i) % 64, (first + 37 * (i - 1)) % 64));
        end
        expected_corrected += 63;
      end
    end
    expect_tracked_counters();

    // The last error of every word is corrected by debits of all 32 banks in one cycle.
    for (int q = 0; q < 8; q++)
      count[q] = 4;
    burst(8'hFF, count, 0, 5, 1, 1, 1'b1);
    expected_corrected += 32;
    expect_tracked_counters();
    for (int q = 0; q < 8; q += 3)
      window_expect(q, sweep_egress(q, 1), 5, 19, 0, 199, 0);

    // Then 15 in one cycle
    for (int q = 0; q < 4; q++) begin
      for (int b = 0; b < ((q == 3) ? 3 : 4); b++) begin
        reg_write(ADDR_WINDOW_ADDRESS, window_address(q, sweep_egress(q, b), 5));
        reg_write(ADDR_WINDOW_INVERT, invert_bits((11 * q + 5 * b) % 64, 1'b1, 0, 1'b0));
      end
    end
    for (int q = 0; q < 8; q++)
      count[q] = (q < 3) ? 4 : (q == 3) ? 3 : 0;
    burst(8'h0F, count, 0, 5, 0, 2, 1'b1);
    expected_corrected += 15;
    expect_tracked_counters();
  endtask

  // Double-bit errors in one word (channel 6) of every bank, met by debits in bursts, by debits and returns at every
  // forwarding distance, and by returns of varied amounts that are lost.
  task automatic ecc_double_bit_sweep();
    int bit_a;
    int bit_b;
    int count [8];
    int header;
    int data;
    logic [7:0] mask;

    for (int q = 0; q < 8; q++) begin
      for (int b = 0; b < 4; b++) begin
        bit_a = (7 * (4 * q + b) + 1) % 64;
        bit_b = (bit_a + 1 + 11 * b + 3 * q) % 64;
        reg_write(ADDR_WINDOW_ADDRESS, window_address(q, sweep_egress(q, b), 6));
        reg_write(ADDR_WINDOW_INVERT, invert_bits(bit_a, 1'b1, bit_b, 1'b1));
      end
    end
    expect_tracked_counters();

    // Bursts of 32, 15, 16 and 8 uncorrectable words read in one cycle
    for (int round = 0; round < 4; round++) begin
      mask = 8'h00;
      for (int q = 0; q < 8; q++) begin
        case (round)
          0: count[q] = 4;
          1: count[q] = (q < 3) ? 4 : (q == 3) ? 3 : 0;
          2: count[q] = (q >= 4) ? 4 : 0;
          default: count[q] = 1;
        endcase
        mask[q] = (count[q] != 0);
        expected_uncorrectable += count[q];
      end
      burst(mask, count, 0, 6, 1, 1, 1'b0);
      expect_tracked_counters();
    end

    // Debits at distances 1 to 4 in every bank, then a return at distance 4: only the first op reads the SRAM, and
    // every later one forwards the poisoned result.
    for (int b = 0; b < 4; b++) begin
      for (int q = 0; q < 8; q++)
        void'(send_desc(q, {32'h0, message(sweep_egress(q, b), 6, 1, 1), message(sweep_egress(q, b), 6, 1, 1)}, 0,
                        1'b1));
      wait_cycles(3);
      for (int q = 0; q < 8; q++)
        void'(send_desc(q, {48'h0, message(sweep_egress(q, b), 6, 2, 3)}, 0, 1'b1));
      wait_cycles(3);
      for (int q = 0; q < 8; q++)
        void'(send_desc(q, {48'h0, message(sweep_egress(q, b), 6, 0, 0)}, 0, 1'b1));
      wait_cycles(4);
      for (int q = 0; q < 8; q++)
        void'(send_desc(q, {48'h0, message(sweep_egress(q, b), 6, 3, 31)}, 0, 1'b1));
      wait_cycles(3);
      for (int q = 0; q < 8; q++)
        void'(send_ret(sweep_egress(q, b), credit_return(q, 6, q + 1, 16 * b + q)));
      drain();
      expected_uncorrectable += 8;
      for (int q = 0; q < 8; q++) begin
        expected_lost++;
        expected_lost_header += q + 1;
        expected_lost_data += 16 * b + q;
      end
      expect_tracked_counters();
    end

    // Lost returns with alternating bit patterns, eight ports in each cycle. The three returns to a word come in
    // successive cycles, so only the first reads the SRAM.
    for (int b = 0; b < 4; b++) begin
      expected_uncorrectable += 8;
      for (int pattern = 0; pattern < 3; pattern++) begin
        for (int q = 0; q < 8; q++) begin
          case ((pattern + q) % 3)
            0: header = 31;
            1: header = 21;
            default: header = 10;
          endcase
          case ((pattern + 2 * q + b) % 3)
            0: data = 1023;
            1: data = 341;
            default: data = 682;
          endcase
          void'(send_ret(sweep_egress(q, b), credit_return(q, 6, header, data)));
          expected_lost++;
          expected_lost_header += header;
          expected_lost_data += data;
        end
      end
    end
    drain();
    expect_tracked_counters();
    for (int q = 0; q < 8; q += 5) begin
      reg_write(ADDR_WINDOW_ADDRESS, window_address(q, sweep_egress(q, 3 - q % 4), 6));
      reg_read(ADDR_WINDOW_DATA, data, 1'b1);
      expected_uncorrectable++;
    end
    expect_tracked_counters();
  endtask

  // Words of channel 7 start at the largest counts. Debits near the maximum raise no event, and returns from all 32
  // egress ports at once saturate every bank, eight ports in each cycle.
  task automatic ecc_saturation_sweep();
    int count [8];
    for (int q = 0; q < 8; q++)
      count[q] = 4;
    burst(8'hFF, count, 1, 7, 3, 31, 1'b1);
    expect_tracked_counters();
    for (int b = 0; b < 4; b++)
      for (int q = 0; q < 8; q++)
        void'(send_ret(sweep_egress(q + 1, b), credit_return(q, 7, 31 - b, 1023 - q)));
    drain();
    expected_saturated += 32;
    expect_tracked_counters();
    for (int q = 0; q < 8; q += 7)
      window_expect(q, sweep_egress(q + 1, 2), 7, 4095, 0, 65535, 0);
  endtask

  // Double-bit invert of a word (channel 4) while its port debits it every other cycle, in every bank. A debit
  // transferred after the invert has completed is checked after it, so it must be denied. The word's last return
  // goes just before, so that it is the word the port's return pins last carried.
  task automatic ecc_invert_under_traffic();
    int tags [8][$];
    int done [8];
    int id;
    int after;
    bit error;
    logic [31:0] data;

    for (int b = 0; b < 4; b++) begin
      for (int q = 0; q < 8; q++)
        void'(send_ret(sweep_egress(q + 3, b), credit_return(q, 4, 1, 2)));
      drain();
      for (int q = 0; q < 8; q++) begin
        tags[q].delete();
        for (int i = 0; i < 72; i++)
          tags[q].push_back(send_desc(q, {48'h0, message(sweep_egress(q + 3, b), 4, 0, 0)}));
      end
      for (int q = 0; q < 8; q++) begin
        reg_write(ADDR_WINDOW_ADDRESS, window_address(q, sweep_egress(q + 3, b), 4));
        id = ahb_push(1'b1, ADDR_WINDOW_INVERT, invert_bits((5 * q + 13 * b) % 64, 1'b1, (5 * q + 13 * b + 29) % 64,
                                                            1'b1));
        ahb_wait(id, error, data);
        if (error)
          fail($sformatf("port %0d bank %0d: invert of a clean word answered ERROR", q, b));
        done[q] = ahb_finish[id];
      end
      drain();
      for (int q = 0; q < 8; q++) begin
        after = 0;
        foreach (tags[q][i]) begin
          if (tag_transfer_cycle[tags[q][i]] <= done[q])
            continue;
          after++;
          if (tag_grant_mask[tags[q][i]] != 0)
            fail($sformatf("port %0d bank %0d: debit transferred %0d cycles after a double-bit invert was granted", q,
                           b, tag_transfer_cycle[tags[q][i]] - done[q]));
        end
        if (after == 0)
          fail($sformatf("port %0d bank %0d: no debit followed the invert", q, b));
        reg_write(ADDR_WINDOW_ADDRESS, window_address(q, sweep_egress(q + 3, b), 4));
        reg_read(ADDR_WINDOW_HEADER, data, 1'b1);
      end
      expected_uncorrectable += 16;
      expect_tracked_counters();
    end
  endtask

  // TEST: RESET AND INITIALIZATION
  task automatic test_reset();
    logic [31:0] data;
    bit error;
    int write_id;
    int read_id;
    int tag;

    plan_sizes(50, 500, 20, 200);

    // First cycle after reset: a write and a read back to back, a descriptor and a return.
    apply_reset(12);
    write_id = ahb_push(1'b1, ADDR_SHARED + 16'd8, size_word(21, 210));
    read_id = ahb_push(1'b0, ADDR_SHARED + 16'd8, 32'h0);
    tag = send_desc(2, {48'h0, message(1, 0, 1, 1)}, 1);
    void'(send_ret(5, credit_return(2, 0, 2, 3)));
    ahb_wait(write_id, error, data);
    if (error)
      fail("write in the first cycle after reset answered ERROR");
    ahb_wait(read_id, error, data);
    if (error || data != size_word(21, 210))
      fail($sformatf("read in the first cycle after reset gave %h%s", data, error ? " with ERROR" : ""));
    plan_shared_header[2] = 21;
    plan_shared_data[2] = 210;

    // Reset values and the register file
    reg_expect(ADDR_ID, ID_VALUE);
    reg_expect(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_DEDICATED + 16'd4, 32'h0);
    reg_expect(ADDR_SHARED, 32'h0);
    reg_expect(ADDR_WINDOW_ADDRESS, 32'h0);
    expect_counters(0, 0, 0, 0, 0, 0);
    reg_write(ADDR_DEDICATED + 16'd20, 32'hFFFF_FFFF);
    reg_expect(ADDR_DEDICATED + 16'd20, 32'h0FFF_FFFF);
    reg_write(ADDR_WINDOW_ADDRESS, 32'hFFFF_FFFF);
    reg_expect(ADDR_WINDOW_ADDRESS, 32'h0000_07FF);
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE);
    reg_expect(16'h0100, 32'h0);
    reg_write(16'h0104, 32'h1234_5678);
    reg_write(ADDR_COMMAND, 32'h0);
    reg_expect(ADDR_STATUS, 32'h0);
    ahb_access(1'b0, ADDR_ID, 32'h0, error, data, 3'd1);
    if (!error)
      fail("halfword read answered OKAY");
    ahb_access(1'b1, ADDR_DEDICATED, 32'h0, error, data, 3'd0);
    if (!error)
      fail("byte write answered OKAY");
    ahb_access(1'b0, ADDR_ID + 16'd2, 32'h0, error, data);
    if (!error)
      fail("unaligned read answered OKAY");

    // Words corrupted before initialization must not matter after it.
    reg_write(ADDR_WINDOW_ADDRESS, window_address(3, 6, 1));
    reg_write(ADDR_WINDOW_WRITE, size_word(7, 9));
    reg_write(ADDR_WINDOW_INVERT, invert_bits(3, 1'b1, 40, 1'b1));
    reg_read(ADDR_WINDOW_HEADER, data, 1'b1);
    reg_write(ADDR_WINDOW_ADDRESS, window_address(4, 7, 2));
    reg_write(ADDR_WINDOW_WRITE, size_word(11, 13));
    reg_write(ADDR_WINDOW_INVERT, invert_bits(5, 1'b1, 0, 1'b0));
    window_expect(4, 7, 2, 11, 0, 13, 0);
    expect_counters(1, 1, 0, 0, 0, 0);

    // A window read issued during initialization waits for it.
    write_sizes();
    reg_write(ADDR_WINDOW_ADDRESS, window_address(3, 6, 1));
    reg_write(ADDR_COMMAND, 32'h1);
    reg_read(ADDR_WINDOW_HEADER, data);
    if (data != 32'd50)
      fail($sformatf("window read during initialization gave %h", data));
    reg_expect(ADDR_STATUS, 32'h1);
    scoreboard_on = 1'b0;
    drain();
    expect_counters(1, 1, 0, 0, 0, 0);
    window_expect(3, 6, 1, 50, 0, 500, 0);
    window_expect(4, 7, 2, 50, 0, 500, 0);
    window_expect(2, 1, 0, 49, 0, 499, 0);
    window_expect(2, 5, 0, 52, 0, 503, 0);

    // Second initialize command and a late window write
    reg_write(ADDR_COMMAND, 32'h1, 1'b1);
    reg_expect(ADDR_STATUS, 32'h1);
    reg_write(ADDR_WINDOW_ADDRESS, window_address(2, 5, 0));
    reg_write(ADDR_WINDOW_WRITE, size_word(1, 1), 1'b1);
    window_expect(2, 5, 0, 52, 0, 503, 0);
    expect_counters(1, 1, 0, 0, 0, 0);

    // Reset in mid-traffic: nothing accepted before it is granted after it.
    clear_scoreboard();
    start_egress(5, 20, 30, 0);
    random_idle_pct = 10;
    start_generators(GEN_RANDOM);
    wait_cycles(150 + urange(0, 20));
    note($sformatf("reset with %0d descriptors in flight on port 0", in_flight[0].size()));
    apply_reset(8);
    egress_on = 1'b0;
    gen_mode = GEN_OFF;
    write_id = ahb_push(1'b1, ADDR_DEDICATED, size_word(3, 4));
    read_id = ahb_push(1'b0, ADDR_DEDICATED, 32'h0);
    tag = send_desc(0, {48'h0, message(0, 0, 1, 1)}, 1);
    void'(send_ret(0, credit_return(0, 0, 1, 1)));
    ahb_wait(write_id, error, data);
    if (error)
      fail("write in the first cycle after the second reset answered ERROR");
    ahb_wait(read_id, error, data);
    if (error || data != size_word(3, 4))
      fail($sformatf("read in the first cycle after the second reset gave %h", data));
    wait_cycles(50);
    if (tag_grant_cycle.exists(tag))
      fail("descriptor granted before initialization");
    reg_expect(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_SHARED + 16'd8, 32'h0);
    expect_counters(0, 0, 0, 0, 0, 0);

    plan_sizes(6, 60, 10, 100);
    write_sizes();
    initialize();
    drain();
    window_expect(0, 0, 0, 6, 0, 60, 0);
    clear_scoreboard();
    scoreboard_on = 1'b1;
    start_egress(5, 30, 30, 0);
    start_generators(GEN_RANDOM);
    wait_cycles(400);
    quiesce(1'b0);
    check_touched(8'hFF, 3);
    expect_counters(0, 0, 0, 0, 0, 0);
  endtask

  // TEST: RANDOM TRAFFIC
  task automatic test_random();
    int dh, bh, dd, bd, latency;
    int shared_header;
    int shared_data;
    int header0;
    int data0;
    int header1;
    int data1;
    int expected;
    int q;
    int egress;
    int channel;
    int stop;
    bit error;

    plan_sizes(4, 40, 12, 120);
    plan_ded_header[0] = 0;
    plan_ded_data[0] = 0;
    for (int p = 0; p < 8; p++) begin
      plan_shared_header[p] = urange(6, 24);
      plan_shared_data[p] = urange(40, 240);
    end
    plan_ded_header[1] = urange(2, 8);
    plan_ded_data[1] = urange(10, 80);
    bring_up();
    scoreboard_on = 1'b1;

    for (int phase = 0; phase < 3; phase++) begin
      random_idle_pct = urange(0, 40);
      start_egress(urange(2, 10), urange(20, 120), urange(0, 60), 0);
      start_generators(GEN_RANDOM);
      stop = cycle + 500;
      while (cycle < stop) begin
        // Hold returns back now and then, so that all 32 interfaces press on the aggregator at once.
        if (urange(0, 7) == 0) begin
          egress_paused = 1'b1;
          wait_cycles(urange(20, 80));
          egress_paused = 1'b0;
        end
        q = urange(0, 7);
        egress = urange(0, 7);
        channel = urange(0, 1);
        window_read(q, egress, channel, dh, bh, dd, bd, error, latency);
        if (error)
          fail("window read answered ERROR");
        if (dh > init_ded_header[channel] || dd > init_ded_data[channel] || bh > init_shared_header[q] ||
            bd > init_shared_data[q])
          fail($sformatf("port %0d egress %0d channel %0d reads header %0d+%0d data %0d+%0d mid-traffic", q,
                         egress, channel, dh, bh, dd, bd));
        wait_cycles(urange(0, 30));
      end
      quiesce(phase < 2);
      check_touched(8'hFF);

      // With every word read, the shared balances are the sizes less the borrowed counts, so two borrowing
      // messages in banks 0 and 1 have exact outcomes.
      for (int p = 0; p < 8; p++) begin
        shared_header = init_shared_header[p] - borrowed_header_sum[p];
        shared_data = init_shared_data[p] - borrowed_data_sum[p];
        header0 = min2(urange(0, 3), shared_header);
        data0 = min2(urange(0, 31), shared_data);
        header1 = urange(0, 3);
        data1 = urange(0, 31);
        expected = 1;
        if ((header1 == 0 || header1 <= shared_header - header0) && (data1 == 0 || data1 <= shared_data - data0))
          expected = 3;
        void'(send_desc(p, {32'h0, message(9, 0, header1, data1), message(8, 0, header0, data0)}, expected));
      end
      drain();
    end
    quiesce(1'b0);
    egress_on = 1'b0;
    shared_contention(20);

    note($sformatf("%0d messages granted, %0d denied", messages_granted, messages_denied));
    note($sformatf("%0d cycles of descriptors and %0d of returns held by a low ready", desc_stalls, ret_stalls));
    if (messages_granted == 0 || messages_denied == 0)
      fail("random traffic gave no grants or no denials");
    if (ret_stalls == 0)
      fail("ret_ready never held a return back");
    expect_counters(0, 0, 0, 0, 0, 0);
  endtask

  // SHARED CHECK MODEL
  // Exact outcomes of one-wave descriptors from the credit rules, for phases in which every return lands while no
  // descriptor is in flight.
  int model_ded_header [8][256];
  int model_bor_header [8][256];
  int model_ded_data   [8][256];
  int model_bor_data   [8][256];
  int model_shared_header [8];
  int model_shared_data   [8];
  held_t model_held [$];

  function automatic void model_reset();
    for (int q = 0; q < 8; q++) begin
      for (int k = 0; k < 256; k++) begin
        model_ded_header[q][k] = init_ded_header[k % 8];
        model_bor_header[q][k] = 0;
        model_ded_data[q][k] = init_ded_data[k % 8];
        model_bor_data[q][k] = 0;
      end
      model_shared_header[q] = init_shared_header[q];
      model_shared_data[q] = init_shared_data[q];
    end
    model_held.delete();
  endfunction

  // Banks are checked in order 0 to 3, each against the balance less what the banks below asked.
  function automatic int model_descriptor(int q, logic [63:0] data);
    int slot_of [4];
    int key [4];
    int header [4];
    int credits [4];
    bit header_own [4];
    bit data_own [4];
    bit granted [4];
    int asked_header;
    int asked_data;
    int mask;
    logic [15:0] m;
    held_t held;

    for (int b = 0; b < 4; b++)
      slot_of[b] = -1;
    for (int k = 0; k < 4; k++)
      if (data[16 * k + 15])
        slot_of[data[16 * k + 10 +: 2]] = k;
    asked_header = 0;
    asked_data = 0;
    mask = 0;
    for (int b = 0; b < 4; b++) begin
      granted[b] = 1'b0;
      if (slot_of[b] < 0)
        continue;
      m = data[16 * slot_of[b] +: 16];
      key[b] = pool_key(m[14:10], m[9:7]);
      header[b] = m[6:5];
      credits[b] = m[4:0];
      header_own[b] = model_ded_header[q][key[b]] >= header[b];
      data_own[b] = model_ded_data[q][key[b]] >= credits[b];
      granted[b] = (header_own[b] || model_shared_header[q] - asked_header >= header[b]) &&
                   (data_own[b] || model_shared_data[q] - asked_data >= credits[b]);
      if (!header_own[b])
        asked_header += header[b];
      if (!data_own[b])
        asked_data += credits[b];
    end
    for (int b = 0; b < 4; b++) begin
      if (!granted[b])
        continue;
      mask |= 1 << slot_of[b];
      if (header_own[b]) begin
        model_ded_header[q][key[b]] -= header[b];
      end else begin
        model_bor_header[q][key[b]] += header[b];
        model_shared_header[q] -= header[b];
      end
      if (data_own[b]) begin
        model_ded_data[q][key[b]] -= credits[b];
      end else begin
        model_bor_data[q][key[b]] += credits[b];
        model_shared_data[q] -= credits[b];
      end
      held.q = q;
      held.key = key[b];
      held.header = header[b];
      held.data = credits[b];
      model_held.push_back(held);
    end
    return mask;
  endfunction

  function automatic void model_return(held_t held);
    int repay;
    repay = min2(held.header, model_bor_header[held.q][held.key]);
    model_bor_header[held.q][held.key] -= repay;
    model_shared_header[held.q] += repay;
    model_ded_header[held.q][held.key] += held.header - repay;
    repay = min2(held.data, model_bor_data[held.q][held.key]);
    model_bor_data[held.q][held.key] -= repay;
    model_shared_data[held.q] += repay;
    model_ded_data[held.q][held.key] += held.data - repay;
  endfunction

  // Per port and round, a header test and a data test. Each takes one combination of a borrowing bank and the lower
  // banks that borrow in the same wave (all 15 in turn, the port index shifting the order), with the other lower banks
  // absent or covered by their dedicated counts. Fillers first borrow the shared pool down to the sum of the asks
  // (the bank's threshold) or to one less, and the threshold's parity alternates, so that every threshold is met at
  // its exact edge from both sides. Words of channel 0 (no dedicated credits) borrow, words of channel 1 do not.
  // A word is used once per round, so no shadow falls on it, and every credit comes back between rounds. Egress
  // ports 28 to 31 are left out, because requests to them borrow under the reserve of the late change.
  int model_word_used [4][2];

  function automatic int model_word(int bank, int channel);
    int group;
    group = model_word_used[bank][channel];
    model_word_used[bank][channel]++;
    return pool_key(4 * (group % 7) + bank, channel);
  endfunction

  task automatic model_edge(int q, int round, bit data_kind);
    int combo;
    int visit;
    int top;
    int lower;
    int largest;
    int asks [4];
    int threshold;
    int target;
    int fill;
    int amount;
    int key;
    logic [63:0] data;

    combo = (round + 5 * q + (data_kind ? 7 : 0)) % 15;
    visit = (round + 5 * q + (data_kind ? 7 : 0)) / 15;
    top = (combo == 0) ? 0 : (combo < 3) ? 1 : (combo < 7) ? 2 : 3;
    lower = combo - ((1 << top) - 1);
    largest = data_kind ? 31 : 3;

    threshold = 0;
    for (int b = 0; b <= top; b++) begin
      asks[b] = (b == top || lower[b]) ? urange(1, largest) : 0;
      threshold += asks[b];
    end
    if (threshold % 2 != (visit / 2) % 2)
      asks[top] = (asks[top] == largest) ? asks[top] - 1 : asks[top] + 1;
    threshold = 0;
    for (int b = 0; b <= top; b++)
      threshold += asks[b];
    target = threshold - visit % 2;
    fill = (data_kind ? model_shared_data[q] : model_shared_header[q]) - target;
    if (fill < 0)
      return;

    while (fill > 0) begin
      data = '0;
      for (int b = 0; b < 4; b++) begin
        amount = min2(fill, largest);
        fill -= amount;
        key = model_word(b, 0);
        data[16 * b +: 16] = message(key / 8, 0, data_kind ? 0 : amount, data_kind ? amount : 0);
      end
      void'(send_desc(q, data, model_descriptor(q, data)));
    end

    data = '0;
    for (int b = 0; b < 4; b++) begin
      if (b <= top && asks[b] != 0) begin
        key = model_word(b, 0);
        amount = asks[b];
      end else if (urange(0, 1) == 0) begin
        continue;
      end else begin
        key = model_word(b, 1);
        amount = urange(1, min2(largest, data_kind ? model_ded_data[q][key] : model_ded_header[q][key]));
      end
      data[16 * ((b + round) % 4) +: 16] = message(key / 8, key % 8, data_kind ? 0 : amount, data_kind ? amount : 0);
    end
    void'(send_desc(q, data, model_descriptor(q, data)));
  endtask

  // The three seeds of the random run share out 60 rounds, enough for every combination to meet both edges with
  // either parity on every port.
  task automatic shared_contention(int rounds);
    model_reset();
    for (int round = 0; round < rounds; round++) begin
      for (int q = 0; q < 8; q++) begin
        for (int b = 0; b < 4; b++) begin
          model_word_used[b][0] = 0;
          model_word_used[b][1] = 0;
        end
        model_edge(q, round + rounds * (run_seed % 3), 1'b0);
        model_edge(q, round + rounds * (run_seed % 3), 1'b1);
      end
      drain();
      while (model_held.size() != 0) begin
        void'(send_ret(model_held[0].key / 8, credit_return(model_held[0].q, model_held[0].key % 8, model_held[0].header,
                                                            model_held[0].data)));
        model_return(model_held[0]);
        model_held.pop_front();
      end
      drain();
      wait_cycles(4);
    end
    for (int q = 0; q < 8; q += 3)
      window_expect(q, 4 * q + q % 4, 0, init_ded_header[0], 0, init_ded_data[0], 0);
  endtask

  // TEST: FORWARDING AND SHADOWS
  // Messages to one pool at each distance from one cycle (same descriptor) to eight. The pool covers five, so the
  // sixth is denied only if every check saw the previous result.
  task automatic forward_run(int q, int egress, int channel, int distance, int covered);
    if (distance == 1) begin
      void'(send_desc(q, {4{message(egress, channel, 1, 8)}}, 15));
      void'(send_desc(q, {16'h0, {3{message(egress, channel, 1, 8)}}}, (covered == 5) ? 4'b0001 : 4'b0011));
    end else begin
      for (int i = 0; i <= covered; i++) begin
        void'(send_desc(q, {48'h0, message(egress, channel, 1, 8)}, (i < covered) ? 1 : 0, 1'b1));
        wait_cycles(distance);
      end
    end
    drain();
  endtask

  task automatic test_forward();
    int return_tag;
    int tag;
    int transfer;
    int check;

    plan_sizes(100, 1000, 0, 0);
    plan_ded_header[1] = 5;
    plan_ded_data[1] = 40;
    plan_ded_header[2] = 0;
    plan_ded_data[2] = 0;
    for (int p = 4; p < 8; p++) begin
      plan_shared_header[p] = 6;
      plan_shared_data[p] = 48;
    end
    bring_up();
    scoreboard_on = 1'b1;

    // Dedicated counts, ports 0 to 3
    for (int distance = 1; distance <= 8; distance++) begin
      forward_run(distance % 4, 4 + distance, 1, distance, 5);
      window_expect(distance % 4, 4 + distance, 1, 0, 0, 0, 0);
    end

    // Borrowed counts, ports 4 to 7; the returns repay the shared pool before the next round.
    for (int distance = 1; distance <= 8; distance++) begin
      forward_run(4 + distance % 4, 4 + distance, 2, distance, 6);
      window_expect(4 + distance % 4, 4 + distance, 2, 0, 6, 0, 48);
      void'(send_ret(4 + distance, credit_return(4 + distance % 4, 2, 6, 48)));
      drain();
      window_expect(4 + distance % 4, 4 + distance, 2, 0, 0, 0, 0);
    end
    for (int p = 4; p < 8; p++)
      void'(send_desc(p, {16'h0, message(20, 2, 2, 16), message(21, 2, 2, 16), message(22, 2, 2, 16)}, 7));
    drain();

    // A return and a debit of one word at every distance. The order is free, but a check ten cycles after the
    // return must see it.
    void'(send_desc(0, {message(20, 1, 1, 10), message(20, 1, 1, 10), message(20, 1, 1, 10), message(20, 1, 2, 10)},
                    15));
    drain();
    for (int offset = -3; offset <= 8; offset++) begin
      if (offset < 0) begin
        tag = send_desc(0, {48'h0, message(20, 1, 1, 8)}, -1, 1'b1);
        wait_cycles(-offset);
        return_tag = send_ret(20, credit_return(0, 1, 1, 8));
      end else begin
        return_tag = send_ret(20, credit_return(0, 1, 1, 8));
        wait_cycles(offset);
        tag = send_desc(0, {48'h0, message(20, 1, 1, 8)}, -1, 1'b1);
      end
      drain();
      transfer = ret_transfer_cycle[return_tag];
      check = tag_grant_cycle[tag] - 2;
      if (!tag_grant_mask[tag][0]) begin
        if (check - transfer + 1 >= 10)
          fail($sformatf("debit checked %0d cycles after a return to its word did not see it", check - transfer));
        void'(send_desc(0, {48'h0, message(20, 1, 1, 8)}, 1));
        drain();
      end
    end
    window_expect(0, 20, 1, 0, 0, 0, 0);

    // Debits of a word that always covers them, against returns at every distance: no update may be lost.
    void'(send_desc(1, {message(21, 1, 1, 8), message(21, 1, 1, 8), message(21, 1, 1, 8), message(21, 1, 1, 8)}, 15));
    drain();
    for (int offset = -6; offset <= 6; offset++) begin
      if (offset < 0) begin
        void'(send_desc(1, {48'h0, message(21, 1, 1, 8)}, 1, 1'b1));
        wait_cycles(-offset);
        void'(send_ret(21, credit_return(1, 1, 1, 8)));
      end else begin
        void'(send_ret(21, credit_return(1, 1, 1, 8)));
        wait_cycles(offset);
        void'(send_desc(1, {48'h0, message(21, 1, 1, 8)}, 1, 1'b1));
      end
      drain();
    end
    window_expect(1, 21, 1, 1, 0, 8, 0);

    // Returns to one word on consecutive cycles
    for (int i = 0; i < 4; i++)
      void'(send_ret(21, credit_return(1, 1, 1, 2)));
    drain();
    window_expect(1, 21, 1, 5, 0, 16, 0);

    // Shadow inside one descriptor: slot 1 is shadowed by slot 0, slot 2 is another pool.
    void'(send_desc(0, {48'h0, message(25, 1, 3, 0)}, 1));
    drain();
    void'(send_desc(0, {16'h0, message(26, 0, 1, 1), message(25, 1, 1, 0), message(25, 1, 3, 0)}, 4'b0100));
    drain();

    // Shadow across descriptors two cycles apart
    void'(send_desc(0, {48'h0, message(25, 1, 3, 0)}, 0, 1'b1));
    wait_cycles(2);
    void'(send_desc(0, {48'h0, message(25, 1, 1, 0)}, 0, 1'b1));
    drain();

    // Offered in the grant cycle of a denied descriptor and accepted after it: shadowed.
    void'(send_desc(0, {48'h0, message(25, 1, 3, 0)}, 0, 1'b1));
    wait_cycles(6);
    void'(send_desc(0, {48'h0, message(27, 0, 1, 1)}, 1, 1'b1));
    tag = send_desc(0, {48'h0, message(25, 1, 1, 0)}, 0);
    drain();
    if (tag_transfer_cycle[tag] <= tag_grant_cycle[tag - 2])
      note("the shadowed descriptor was accepted no later than the denial's grant");

    // Offered one cycle after that grant: not shadowed.
    void'(send_desc(0, {48'h0, message(25, 1, 3, 0)}, 0, 1'b1));
    wait_cycles(7);
    void'(send_desc(0, {48'h0, message(27, 0, 1, 1)}, 1, 1'b1));
    void'(send_desc(0, {48'h0, message(25, 1, 1, 0)}, 1));
    drain();
    window_expect(0, 25, 1, 1, 0, 40, 0);
    expect_counters(0, 0, 0, 0, 0, 0);
  endtask

  // TEST: SHARED POOLS AND SATURATION
  task automatic test_limits();
    plan_sizes(30, 300, 10, 100);
    plan_ded_header[2] = 0;
    plan_ded_data[2] = 0;
    plan_ded_header[3] = 4090;
    plan_ded_data[3] = 65530;
    plan_shared_header[1] = 5;
    plan_shared_data[1] = 100;
    bring_up();
    scoreboard_on = 1'b1;

    // One cycle, four banks, slots in reverse bank order. Bank 2 is denied and bank 3 still counts its request.
    void'(send_desc(1, {message(0, 2, 2, 0), message(1, 2, 2, 0), message(2, 2, 2, 0), message(3, 2, 1, 0)},
                    4'b1100));
    drain();
    window_expect(1, 0, 2, 0, 2, 0, 0);
    window_expect(1, 1, 2, 0, 2, 0, 0);
    window_expect(1, 2, 2, 0, 0, 0, 0);
    window_expect(1, 3, 2, 0, 0, 0, 0);
    void'(send_desc(1, {48'h0, message(7, 2, 1, 0)}, 1));
    drain();
    void'(send_desc(1, {48'h0, message(6, 2, 1, 0)}, 0));
    drain();

    // Data in one cycle
    void'(send_desc(1, {32'h0, message(5, 2, 0, 31), message(4, 2, 0, 30)}, 4'b0011));
    void'(send_desc(1, {32'h0, message(13, 2, 0, 31), message(12, 2, 0, 30)}, 4'b0001));
    drain();

    // A return repays the borrowed count and the shared pool, and its third credit goes to the dedicated count.
    scoreboard_on = 1'b0;
    void'(send_ret(0, credit_return(1, 2, 3, 0)));
    drain();
    window_expect(1, 0, 2, 1, 0, 0, 0);
    void'(send_desc(1, {48'h0, message(8, 2, 2, 0)}, 1));
    drain();
    window_expect(1, 8, 2, 0, 2, 0, 0);

    // Saturation of dedicated counts
    void'(send_ret(2, credit_return(3, 3, 10, 10)));
    drain();
    window_expect(3, 2, 3, 4095, 0, 65535, 0);
    expect_counters(0, 0, 1, 0, 0, 0);
    void'(send_ret(2, credit_return(3, 3, 1, 0)));
    void'(send_ret(2, credit_return(3, 3, 0, 1)));
    drain();
    expect_counters(0, 0, 3, 0, 0, 0);
    void'(send_desc(3, {48'h0, message(2, 3, 3, 5)}, 1));
    drain();
    window_expect(3, 2, 3, 4092, 0, 65530, 0);
    void'(send_ret(2, credit_return(3, 3, 2, 4)));
    drain();
    window_expect(3, 2, 3, 4094, 0, 65534, 0);
    expect_counters(0, 0, 3, 0, 0, 0);

    // A bank with an uncorrectable word asks the shared pool for nothing. Each port but port 1, whose pool the
    // steps above have drained, first borrows its header balance down to 3 in banks 0 to 2. Then bank 3 needs two
    // header credits at a word with both check bits 56 and 57 inverted, beside a request to egress port 28 in bank 0
    // that borrows one. Under the reserve of the late change the request leaves exactly 2, so it is granted only if
    // the uncorrectable bank is left out of its sum.
    for (int q = 0; q < 8; q++) begin
      if (q == 1)
        continue;
      reg_write(ADDR_WINDOW_ADDRESS, window_address(q, 3, 2));
      reg_write(ADDR_WINDOW_INVERT, invert_bits(56, 1'b1, 57, 1'b1));
      void'(send_desc(q, {16'h0, message(6, 2, 1, 0), message(5, 2, 3, 0), message(4, 2, 3, 0)}, 4'b0111));
    end
    drain();
    for (int q = 0; q < 8; q++)
      if (q != 1)
        void'(send_desc(q, {32'h0, message(3, 2, 2, 0), message(28, 2, 1, 0)}, 4'b0001));
    drain();
    expect_counters(0, 7, 3, 0, 0, 0);
    window_expect(0, 28, 2, 0, 1, 0, 0);
  endtask

  // TEST: DIRECTED CASES
  task automatic play_case(string name);
    string path;
    int fd;
    int pc;
    int errors_before;
    bit error;
    logic [31:0] data;
    logic [127:0] word;
    logic [7:0] opcode;
    logic [23:0] arg;
    logic [31:0] arg2;
    logic [63:0] payload;
    logic [2:0] size;

    errors_before = errors;
    path = {"tests/cases/", name, ".memh"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s not found", path));
      return;
    end
    $fclose(fd);
    for (int i = 0; i < 4096; i++)
      case_mem[i] = '1;
    $readmemh(path, case_mem);

    scoreboard_on = 1'b0;
    egress_on = 1'b0;
    gen_mode = GEN_OFF;
    apply_reset(16);
    pc = 0;
    forever begin
      if (pc >= 4096) begin
        fail($sformatf("case %s has no END", name));
        break;
      end
      word = case_mem[pc];
      opcode = word[127:120];
      arg = word[119:96];
      arg2 = word[95:64];
      payload = word[63:0];
      size = arg[19] ? arg[18:16] : 3'd2;   // transfer size of AHB commands, word unless arg[19] is set
      pc++;
      if (word === '1) begin
        fail($sformatf("case %s has no END", name));
        break;
      end
      if (opcode == OP_END) begin
        drain();
        break;
      end
      case (opcode)
        OP_WAIT: wait_cycles(int'(arg));
        OP_AHB_WRITE: begin
          ahb_access(1'b1, arg[15:0], payload[31:0], error, data, size);
          if (error != arg2[0])
            fail($sformatf("case %s line %0d: write of %h to %h answered %s", name, pc - 1, payload[31:0], arg[15:0],
                           response_name(error)));
        end
        OP_AHB_READ: begin
          ahb_access(1'b0, arg[15:0], 32'h0, error, data, size);
          if (error != arg2[0])
            fail($sformatf("case %s line %0d: read of %h answered %s", name, pc - 1, arg[15:0],
                           response_name(error)));
          else if (arg2[1] && data != payload[31:0])
            fail($sformatf("case %s line %0d: read of %h gave %h, expected %h", name, pc - 1, arg[15:0], data,
                           payload[31:0]));
        end
        OP_DESC: void'(send_desc(arg[2:0], payload, arg2[8] ? -1 : int'(arg2[3:0]), arg2[9]));
        OP_RET: void'(send_ret(arg[4:0], payload[20:0]));
        OP_DRAIN: drain();
        OP_RESET: apply_reset((arg == 0) ? 1 : int'(arg));
        OP_INIT: initialize();
        OP_CHECK_IDLE: begin
          for (int q = 0; q < 8; q++)
            if (in_flight[q].size() != 0)
              fail($sformatf("case %s line %0d: port %0d has a descriptor waiting for its grant", name, pc - 1, q));
          if (grant_valid != 8'h0)
            fail($sformatf("case %s line %0d: grant_valid %h", name, pc - 1, grant_valid));
          if (ahb_data_valid || ahb_queue.size() != 0 || ahb_hresp)
            fail($sformatf("case %s line %0d: AHB response pending", name, pc - 1));
        end
        default: begin
          fail($sformatf("case %s line %0d: unknown opcode %h", name, pc - 1, opcode));
          break;
        end
      endcase
    end
    if (errors == errors_before)
      $display("CASE %s PASS", name);
  endtask

  // Played when the run names no +case=NAME[,NAME...]
  localparam string DEFAULT_CASES = {"credit_basic,forward_back_to_back,forward_distance,shadow_in_descriptor,",
                                     "shadow_across_descriptors,shadow_chain,shared_contention,saturation,",
                                     "ecc_single_bit,ecc_double_bit,init_once,init_during,window_write,",
                                     "ecc_invert_among_returns,reset_mid_traffic,ahb_errors,random_traffic"};

  task automatic test_cases();
    string list;
    string name;
    int played;
    int first;
    if (!$value$plusargs("case=%s", list))
      list = DEFAULT_CASES;
    played = 0;
    first = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > first) begin
          name = list.substr(first, i - 1);
          play_case(name);
          played++;
        end
        first = i + 1;
      end
    end
    if (played == 0)
      fail("the case list is empty");
  endtask

  // MAIN
  initial begin
    int seed;
    cycle = 0;
    errors = 0;
    next_tag = 0;
    rst_level = 1'b0;
    power_on = 1'b1;
    desc_stalls = 0;
    ret_stalls = 0;
    reset_cycle = 0;
    release_cycle = 0;
    init_accepted = 1'b0;
    first_ready_cycle = -1;
    scoreboard_on = 1'b0;
    messages_granted = 0;
    messages_denied = 0;
    messages_shadowed = 0;
    max_uncontended_latency = 0;
    egress_on = 1'b0;
    egress_paused = 1'b0;
    egress_delay_min = 10;
    egress_delay_max = 20;
    egress_split_pct = 0;
    egress_gap = 0;
    egress_skip_channel = -1;
    gen_mode = GEN_OFF;
    fixed_until = 0;
    random_idle_pct = 0;
    measure_on = 1'b0;
    probe_on = 1'b0;
    ahb_addr_driven = 1'b0;
    ahb_data_valid = 1'b0;
    ahb_error_first = 1'b0;
    ahb_next_id = 0;
    for (int q = 0; q < 8; q++) begin
      measure_first[q] = 0;
      measure_last[q] = 0;
      measure_count[q] = 0;
      probe_state[q] = 0;
      probe_next[q] = 0;
      probe_ret_tag[q] = 0;
      probe_desc_tag[q] = 0;
      probe_count[q] = 0;
      one_bank_lane[q] = 0;
      borrowed_header_sum[q] = 0;
      borrowed_data_sum[q] = 0;
      reg_dedicated[q] = 32'h0;
      reg_shared[q] = 32'h0;
      init_ded_header[q] = 0;
      init_ded_data[q] = 0;
      init_shared_header[q] = 0;
      init_shared_data[q] = 0;
      for (int b = 0; b < 4; b++) begin
        fixed_egress[q][b] = 0;
        fixed_channel[q][b] = 0;
      end
    end
    plan_sizes(0, 0, 0, 0);
    flush_all();

    rst_n = 1'b0;
    desc_valid = 8'h0;
    desc_data = '0;
    ret_valid = 32'h0;
    ret_data = '0;
    ahb_hsel = 1'b0;
    ahb_hwrite = 1'b0;
    ahb_haddr = 16'h0;
    ahb_htrans = 2'b00;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'h0;
    scan_en = 1'b0;
    scan_in = 20'h0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    run_seed = seed;
    rng = 32'h9E37_79B9 ^ unsigned'(seed * 32'h0101_0101);
    if (rng == 0)
      rng = 1;
    $display("NOTE test %s seed %0d period %.3f ns", test_name, seed, period_ns);
    tick();

    case (test_name)
      "workload": test_workload();
      "latency":  test_latency();
      "one_bank": test_one_bank();
      "ecc":      test_ecc();
      "reset":    test_reset();
      "random":   test_random();
      "forward":  test_forward();
      "limits":   test_limits();
      "cases":    test_cases();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // WATCHDOG
  initial begin
    real limit_ns;
    #1;
    limit_ns = 400000.0 * period_ns;
    #(limit_ns);
    $display("BENCH FAIL watchdog: run still going after %0d cycles", cycle);
    $finish;
  end

endmodule
