// vff_slice testbench
`timescale 1ns/1ps

module vff_slice_tb;
  import vff_model_pkg::*;

  localparam int LOOKUP_LATENCY = 10;
  localparam int CONTENTION_WINDOW = 8;
  localparam int HISTORY = 64;
  localparam int ST_OPEN = 0;
  localparam int ST_DISCARD = 1;
  localparam int ST_FORWARD = 2;
  localparam int BURST_TAG = 1000;

  // clocks
  real   clk_period;
  real   pclk_period;
  string test_name;
  logic  clk = 1'b0;
  logic  pclk = 1'b0;
  logic  rst_n = 1'b0;
  logic  presetn = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The APB clock starts 3.37 ns late so that its edges never meet the core clock's.
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    pclk_period = (test_name == "zone_fill") ? 2.5 : 10.0;
    #(3.37);
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  // design ports
  logic [63:0] rx_tdata [PORTS];
  logic [7:0]  rx_tkeep [PORTS];
  logic        rx_tlast [PORTS];
  logic        rx_tvalid [PORTS];
  logic        rx_tready [PORTS];
  logic [63:0] tx_tdata [PORTS];
  logic [7:0]  tx_tkeep [PORTS];
  logic        tx_tlast [PORTS];
  logic        tx_tvalid [PORTS];
  logic        tx_tready [PORTS];
  logic        bm_up;
  logic        bm_req_valid;
  logic [1:0]  bm_req_port;
  logic [4:0]  bm_req_fabric;
  logic [15:0] bm_req_route;
  logic        bm_gnt_valid = 1'b0;
  logic [1:0]  bm_gnt_port = 2'd0;
  logic        bm_rel_valid = 1'b0;
  logic [4:0]  bm_rel_fabric = 5'd0;
  logic [11:0] paddr = 12'd0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = 32'd0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      rx_tdata[p] = 64'd0;
      rx_tkeep[p] = 8'd0;
      rx_tlast[p] = 1'b0;
      rx_tvalid[p] = 1'b0;
      tx_tready[p] = 1'b1;
    end
  end

  vff_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .rx0_tdata(rx_tdata[0]),
    .rx0_tkeep(rx_tkeep[0]),
    .rx0_tlast(rx_tlast[0]),
    .rx0_tvalid(rx_tvalid[0]),
    .rx0_tready(rx_tready[0]),
    .rx1_tdata(rx_tdata[1]),
    .rx1_tkeep(rx_tkeep[1]),
    .rx1_tlast(rx_tlast[1]),
    .rx1_tvalid(rx_tvalid[1]),
    .rx1_tready(rx_tready[1]),
    .rx2_tdata(rx_tdata[2]),
    .rx2_tkeep(rx_tkeep[2]),
    .rx2_tlast(rx_tlast[2]),
    .rx2_tvalid(rx_tvalid[2]),
    .rx2_tready(rx_tready[2]),
    .rx3_tdata(rx_tdata[3]),
    .rx3_tkeep(rx_tkeep[3]),
    .rx3_tlast(rx_tlast[3]),
    .rx3_tvalid(rx_tvalid[3]),
    .rx3_tready(rx_tready[3]),
    .tx0_tdata(tx_tdata[0]),
    .tx0_tkeep(tx_tkeep[0]),
    .tx0_tlast(tx_tlast[0]),
    .tx0_tvalid(tx_tvalid[0]),
    .tx0_tready(tx_tready[0]),
    .tx1_tdata(tx_tdata[1]),
    .tx1_tkeep(tx_tkeep[1]),
    .tx1_tlast(tx_tlast[1]),
    .tx1_tvalid(tx_tvalid[1]),
    .tx1_tready(tx_tready[1]),
    .tx2_tdata(tx_tdata[2]),
    .tx2_tkeep(tx_tkeep[2]),
    .tx2_tlast(tx_tlast[2]),
    .tx2_tvalid(tx_tvalid[2]),
    .tx2_tready(tx_tready[2]),
    .tx3_tdata(tx_tdata[3]),
    .tx3_tkeep(tx_tkeep[3]),
    .tx3_tlast(tx_tlast[3]),
    .tx3_tvalid(tx_tvalid[3]),
    .tx3_tready(tx_tready[3]),
    .bm_up(bm_up),
    .bm_req_valid(bm_req_valid),
    .bm_req_port(bm_req_port),
    .bm_req_fabric(bm_req_fabric),
    .bm_req_route(bm_req_route),
    .bm_gnt_valid(bm_gnt_valid),
    .bm_gnt_port(bm_gnt_port),
    .bm_rel_valid(bm_rel_valid),
    .bm_rel_fabric(bm_rel_fabric),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // reporting

  int errors = 0;

  function automatic string now_ns();
    return $sformatf("%0.2f ns", $realtime);
  endfunction

  function automatic void fail_now(string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "%s", reason);
  endfunction

  function automatic void error(string message);
    errors++;
    $display("[%s] MISMATCH %s", now_ns(), message);
    if (errors >= 25) fail_now("too many mismatches");
  endfunction

  function automatic void note(string message);
    $display("[%s] %s", now_ns(), message);
  endfunction

  // model state

  vff_random           rng = new(64'h5EED_0000_0000_0001);
  vff_config           cfg = new();
  vff_config           cfg_next = new();
  vff_admission_model  admission = new();
  vff_counters         counters = new();
  vff_zone_planner     planner = new();
  bit                  change_pending = 1'b0;
  bit                  table_in_flight = 1'b0;

  int history_count [HISTORY][FABRICS];
  int history_quota_low [HISTORY][FABRICS];
  int history_quota_high [HISTORY][FABRICS];

  bit       delayed_grant_valid [8];
  bit [1:0] delayed_grant_port [8];
  bit       delayed_release_valid [8];
  bit [4:0] delayed_release_fabric [8];

  // frames and scoreboard entries

  class mac_frame;
    bit [63:0] data [$];
    bit [7:0]  keep [$];
    int        gap;
    int        tag;
  endclass

  class frame_record;
    int           port;
    int           sof;
    int           sof_pin_cycle;
    int           tag;
    bit           contended;
    int           admit_last;
    bit           has_vft;
    bit [11:0]    frame_vfid;
    bit [23:0]    did;
    bit [23:0]    sid;
    lookup_t      outcomes [$];
    int           state;
    lookup_t      chosen;
    int           req_edge;
    byte unsigned bytes [$];
    bit           complete;
    bit           bad;
    bit           sent;
  endclass

  frame_record entries [PORTS][$];

  // cycle state

  int unsigned cycle = 0;
  int unsigned clk_edges = 0;

  always @(posedge clk) clk_edges++;

  // reset tracking
  bit reset_active = 1'b1;
  int reset_fall_edge = 0;
  int reset_rise_edge = 0;
  bit reset_flush = 1'b0;
  bit reset_reported = 1'b0;
  bit reset_late_reported = 1'b0;
  bit bm_up_prev = 1'b0;
  bit bm_up_seen [8] = '{default: 1'b0};
  int bm_late_cycles = 0;
  int bm_low_cycles = 0;
  int bm_late_sent = 0;
  int resets_seen = 0;
  bit one_edge_reset = 1'b0;

  always @(negedge rst_n) begin
    reset_fall_edge = int'(clk_edges);
    reset_active = 1'b1;
    reset_flush = 1'b1;
    reset_reported = 1'b0;
    reset_late_reported = 1'b0;
  end

  always @(posedge rst_n) reset_rise_edge = int'(clk_edges);

  // MAC drivers
  mac_frame driver_queue [PORTS][$];
  mac_frame driver_frame [PORTS];
  mac_frame driver_next [PORTS];
  int       driver_beat [PORTS];
  int       driver_gap [PORTS];
  int       driver_shown [PORTS];
  bit       driver_hold [PORTS];
  bit       driver_accepted [PORTS];

  // traffic generator
  int traffic_left [PORTS];
  int traffic_kind [PORTS];
  int traffic_tag_percent [PORTS];
  int traffic_min_percent [PORTS];
  int traffic_long_percent [PORTS];
  int traffic_gap [PORTS];
  int traffic_bad_percent [PORTS];
  int traffic_stop_cycle = 0;

  // rx monitor
  bit           rx_in_frame [PORTS];
  bit           rx_discard [PORTS];
  bit           rx_armed [PORTS];
  int           rx_beats [PORTS];
  int           rx_sof [PORTS];
  int           rx_tag [PORTS];
  byte unsigned rx_bytes [PORTS][$];
  frame_record      rx_entry [PORTS];
  int           sof_count [PORTS];
  frame_record      last_entry [PORTS];

  // throughput figures
  bit     measure_on = 1'b0;
  longint offered [PORTS];
  longint accepted [PORTS];
  longint stall_cycles [PORTS];

  // tx monitor
  int        tx_mode [PORTS];
  bit        tx_hold [PORTS];
  bit [63:0] tx_hold_data [PORTS];
  bit [7:0]  tx_hold_keep [PORTS];
  bit        tx_hold_last [PORTS];
  bit [63:0] tx_words [PORTS][$];
  bit [7:0]  tx_keeps [PORTS][$];
  int        tx_started [PORTS];
  int        tx_done [PORTS];
  int        decisions_max [PORTS];

  // buffer manager
  typedef struct {
    bit [4:0]  fabric;
    bit [15:0] route;
    int        seen;
  } bm_request_t;

  bm_request_t bm_ungranted [PORTS][$];
  bm_request_t bm_granted [PORTS][$];
  int          release_due [$];
  bit [4:0]    release_fabric [$];
  int          manual_grant_cycle [$];
  int          manual_grant_port [$];
  int          manual_release_cycle [$];
  bit [4:0]    manual_release_fabric [$];
  int          grant_latency [PORTS];
  bit          grant_hold [PORTS];
  int          release_latency = 8;
  int          release_jitter = 0;
  bit          release_hold = 1'b0;
  int          grant_turn = 0;

  // figures
  int latency_max = 0;
  int latency_count = 0;
  int burst_edges [64][$];
  int burst_sofs [64][$];

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      driver_frame[p] = null;
      driver_next[p] = null;
      driver_beat[p] = 0;
      driver_gap[p] = 0;
      driver_shown[p] = 0;
      driver_hold[p] = 1'b0;
      driver_accepted[p] = 1'b0;
      traffic_left[p] = 0;
      traffic_kind[p] = 0;
      traffic_tag_percent[p] = 50;
      traffic_min_percent[p] = 40;
      traffic_long_percent[p] = 0;
      traffic_gap[p] = 1;
      traffic_bad_percent[p] = 0;
      rx_in_frame[p] = 1'b0;
      rx_discard[p] = 1'b0;
      rx_armed[p] = 1'b0;
      rx_beats[p] = 0;
      rx_sof[p] = 0;
      rx_tag[p] = 0;
      rx_entry[p] = null;
      last_entry[p] = null;
      sof_count[p] = 0;
      offered[p] = 0;
      accepted[p] = 0;
      stall_cycles[p] = 0;
      tx_mode[p] = 0;
      tx_hold[p] = 1'b0;
      tx_hold_data[p] = 64'd0;
      tx_hold_keep[p] = 8'd0;
      tx_hold_last[p] = 1'b0;
      tx_started[p] = 0;
      tx_done[p] = 0;
      decisions_max[p] = 0;
      grant_latency[p] = 2;
      grant_hold[p] = 1'b0;
    end
    for (int k = 0; k < 8; k++) begin
      delayed_grant_valid[k] = 1'b0;
      delayed_grant_port[k] = 2'd0;
      delayed_release_valid[k] = 1'b0;
      delayed_release_fabric[k] = 5'd0;
    end
    for (int h = 0; h < HISTORY; h++) begin
      for (int f = 0; f < FABRICS; f++) begin
        history_count[h][f] = 0;
        history_quota_low[h][f] = 0;
        history_quota_high[h][f] = 0;
      end
    end
  end

  // scoreboard

  function automatic string entry_text(frame_record e);
    return $sformatf("port %0d frame (SOF edge %0d, %s, VF_ID %03h, D_ID %06h, S_ID %06h, %0d bytes)",
                     e.port, e.sof, e.has_vft ? "tagged" : "untagged", e.has_vft ? e.frame_vfid : 12'h0,
                     e.did, e.sid, e.bytes.size());
  endfunction

  function automatic string cand_text(lookup_t c);
    string cause;
    case (int'(c.cause))
      C_VFMISS: cause = "VFMISS";
      C_ZONEMISS: cause = "ZONEMISS";
      C_NOROUTE: cause = "NOROUTE";
      default: cause = "PERMIT";
    endcase
    return $sformatf("%s fabric %0d route %04h", cause, c.fabric, c.route);
  endfunction

  function automatic void add_candidate(frame_record e, vff_config c);
    bit [11:0] vfid;
    lookup_t   result;
    vfid = e.has_vft ? e.frame_vfid : c.default_vfid[e.port];
    result = lookup(c, e.port, vfid, e.did, e.sid);
    foreach (e.outcomes[k]) begin
      if (e.outcomes[k] == result) return;
    end
    e.outcomes.push_back(result);
  endfunction

  function automatic void mark_contended(frame_record e);
    if (!e.contended) begin
      e.contended = 1'b1;
      e.admit_last = e.sof + LOOKUP_LATENCY - 1 + CONTENTION_WINDOW;
    end
  endfunction

  function automatic void create_entry(int p, int sof, bit has_vft, bit [11:0] vfid, bit [23:0] did,
                                       bit [23:0] sid, int tag);
    frame_record e;
    e = new();
    e.port = p;
    e.sof = sof;
    e.sof_pin_cycle = rx_sof[p];
    e.tag = tag;
    e.has_vft = has_vft;
    e.frame_vfid = vfid;
    e.did = did;
    e.sid = sid;
    e.state = ST_OPEN;
    e.complete = 1'b0;
    e.sent = 1'b0;
    e.contended = table_in_flight;
    for (int q = 0; q < PORTS; q++) begin
      foreach (entries[q][k]) begin
        if (entries[q][k].state != ST_OPEN) continue;
        if (q != p && entries[q][k].sof >= sof - 4) begin
          e.contended = 1'b1;
          mark_contended(entries[q][k]);
        end
        if (q == p && entries[q][k].contended) e.contended = 1'b1;
      end
    end
    e.admit_last = sof + LOOKUP_LATENCY - 1 + (e.contended ? CONTENTION_WINDOW : 0);
    add_candidate(e, cfg);
    if (change_pending) add_candidate(e, cfg_next);
    entries[p].push_back(e);
    rx_entry[p] = e;
    last_entry[p] = e;
    sof_count[p]++;
    if (tag >= BURST_TAG && tag < BURST_TAG + 64) burst_sofs[tag - BURST_TAG].push_back(sof);
    if (sof_count[p] - tx_started[p] > decisions_max[p]) decisions_max[p] = sof_count[p] - tx_started[p];
  endfunction

  // every discard outcome the window allows; 0 when the frame had to be requested
  function automatic int discard_causes(frame_record e, int last_edge);
    int mask;
    int h;
    mask = 0;
    foreach (e.outcomes[k]) begin
      if (int'(e.outcomes[k].cause) != C_PERMIT) mask |= 1 << int'(e.outcomes[k].cause);
      else begin
        for (int edge_no = e.sof + LOOKUP_LATENCY - 1; edge_no <= last_edge; edge_no++) begin
          h = edge_no % HISTORY;
          if (history_count[h][e.outcomes[k].fabric] >= history_quota_low[h][e.outcomes[k].fabric]) mask |= 1 << C_QUOTA;
        end
      end
    end
    return mask;
  endfunction

  function automatic bit resolve_discard(frame_record e, int last_edge);
    int mask;
    int causes;
    mask = discard_causes(e, last_edge);
    if (mask == 0) return 1'b0;
    causes = $countones(mask);
    for (int c = 0; c < 4; c++) begin
      if (mask[c]) begin
        if (causes == 1) counters.count(e.port, c);
        else counters.maybe(e.port, c);
      end
    end
    e.state = ST_DISCARD;
    return 1'b1;
  endfunction

  function automatic void prune(int p);
    while (entries[p].size() > 0 &&
           (entries[p][0].state == ST_DISCARD || (entries[p][0].state == ST_FORWARD && entries[p][0].sent)))
      void'(entries[p].pop_front());
  endfunction

  function automatic void match_request(int c, int p, bit [4:0] fabric, bit [15:0] route);
    int      edge_no;
    int      pick;
    int      h;
    frame_record e;
    lookup_t chosen;
    bit      found;
    edge_no = c - 1;
    pick = -1;
    for (int k = 0; k < entries[p].size() && pick < 0; k++) begin
      e = entries[p][k];
      if (e.state != ST_OPEN) continue;
      if (edge_no < e.sof + LOOKUP_LATENCY - 1) break;
      if (edge_no > e.admit_last) continue;
      foreach (e.outcomes[j]) begin
        if (int'(e.outcomes[j].cause) == C_PERMIT && e.outcomes[j].fabric == fabric && e.outcomes[j].route == route) pick = k;
      end
    end
    if (pick < 0) begin
      e = null;
      foreach (entries[p][k]) begin
        if (e == null && entries[p][k].state == ST_OPEN) e = entries[p][k];
      end
      if (e == null) error($sformatf("bm_req port %0d fabric %0d route %04h with no frame waiting for a decision",
                                     p, fabric, route));
      else error($sformatf("bm_req port %0d fabric %0d route %04h at edge %0d does not fit %s, expected %s",
                           p, fabric, route, c, entry_text(e), cand_text(e.outcomes[0])));
      return;
    end
    for (int k = 0; k < pick; k++) begin
      e = entries[p][k];
      if (e.state == ST_OPEN && !resolve_discard(e, edge_no)) begin
        error($sformatf("%s got no bm_req before a later frame's request, expected %s",
                        entry_text(e), cand_text(e.outcomes[0])));
        e.state = ST_DISCARD;
      end
    end
    e = entries[p][pick];
    found = 1'b0;
    foreach (e.outcomes[j]) begin
      if (!found && int'(e.outcomes[j].cause) == C_PERMIT && e.outcomes[j].fabric == fabric && e.outcomes[j].route == route) begin
        chosen = e.outcomes[j];
        found = 1'b1;
      end
    end
    h = edge_no % HISTORY;
    if (history_count[h][fabric] >= history_quota_high[h][fabric])
      error($sformatf("%s admitted at edge %0d with count %0d and quota %0d of fabric %0d", entry_text(e),
                      edge_no, history_count[h][fabric], history_quota_high[h][fabric], fabric));
    e.state = ST_FORWARD;
    e.chosen = chosen;
    e.req_edge = c;
    if (c - e.sof_pin_cycle > latency_max) latency_max = c - e.sof_pin_cycle;
    latency_count++;
    if (!e.contended && c - e.sof != LOOKUP_LATENCY)
      error($sformatf("%s uncontended, bm_req after %0d cycles, pipeline gives %0d", entry_text(e), c - e.sof,
                      LOOKUP_LATENCY));
    if (e.tag >= BURST_TAG && e.tag < BURST_TAG + 64) burst_edges[e.tag - BURST_TAG].push_back(c);
  endfunction

  function automatic void check_deadlines(int edge_no);
    frame_record e;
    for (int p = 0; p < PORTS; p++) begin
      foreach (entries[p][k]) begin
        e = entries[p][k];
        if (e.state == ST_OPEN && e.admit_last <= edge_no) begin
          if (!resolve_discard(e, e.admit_last)) begin
            error($sformatf("%s got no bm_req by edge %0d, expected %s", entry_text(e), e.admit_last + 1,
                            cand_text(e.outcomes[0])));
            e.state = ST_DISCARD;
          end
        end
      end
      prune(p);
    end
  endfunction

  function automatic int quota_low(int f);
    int value;
    value = int'(cfg.quota[f]);
    if (change_pending && int'(cfg_next.quota[f]) < value) value = int'(cfg_next.quota[f]);
    return value;
  endfunction

  function automatic int quota_high(int f);
    int value;
    value = int'(cfg.quota[f]);
    if (change_pending && int'(cfg_next.quota[f]) > value) value = int'(cfg_next.quota[f]);
    return value;
  endfunction

  // admission model for the edge before this negedge
  function automatic void edge_model(bit live);
    int       edge_no;
    int       h;
    int       slot;
    bit       request;
    edge_no = int'(cycle) - 1;
    h = edge_no % HISTORY;
    slot = (int'(cycle) + 5) % 8;
    for (int f = 0; f < FABRICS; f++) begin
      history_count[h][f] = admission.count[f];
      history_quota_low[h][f] = quota_low(f);
      history_quota_high[h][f] = quota_high(f);
    end
    request = live && bm_req_valid;
    if (request) begin
      if (!bm_up) error("bm_req_valid while bm_up is low");
      match_request(int'(cycle), int'(bm_req_port), bm_req_fabric, bm_req_route);
      bm_ungranted[bm_req_port].push_back('{bm_req_fabric, bm_req_route, int'(cycle)});
    end
    // bm_up as the slice saw it when it counted the grant and release driven three
    // cycles ago
    bm_up_seen[int'(cycle) % 8] = bm_up;
    admission.step(request, bm_req_fabric, bm_req_port, delayed_release_valid[slot], delayed_release_fabric[slot], delayed_grant_valid[slot],
             delayed_grant_port[slot], bm_up_seen[(int'(cycle) + 6) % 8]);
    delayed_release_valid[slot] = 1'b0;
    delayed_grant_valid[slot] = 1'b0;
    if (live) check_deadlines(edge_no);
  endfunction

  // rx side

  function automatic mac_frame beats_of(ref byte unsigned bytes[$], input int gap, input int tag);
    mac_frame  frame;
    bit [63:0] word;
    int        n;
    frame = new();
    frame.gap = gap;
    frame.tag = tag;
    n = bytes.size();
    for (int i = 0; i < n; i += 8) begin
      word = rng.next64();
      for (int b = 0; b < 8; b++) begin
        if (i + b < n) word[8 * b +: 8] = bytes[i + b];
      end
      frame.data.push_back(word);
      frame.keep.push_back((n - i >= 8) ? 8'hFF : 8'h0F);
    end
    return frame;
  endfunction

  function automatic mac_frame make_frame(bit has_vft, bit [11:0] vfid, bit [23:0] did, bit [23:0] sid,
                                          int body_bytes, bit corrupt, int gap, int tag);
    byte unsigned bytes [$];
    frame_build(bytes, has_vft, vfid, did, sid, body_bytes + (has_vft ? 8 : 0), corrupt, rng);
    return beats_of(bytes, gap, tag);
  endfunction

  // Header beat seen: one request expected, timed from that beat because back-pressure can hold it
  // after the SOF. A lone VFT word raises none.
  function automatic void rx_beat(int p, bit [63:0] data, bit [7:0] keep, bit last, int tag, int edge_no);
    int  count;
    bit  has_vft;
    byte unsigned b [$];
    if (!rx_in_frame[p]) begin
      rx_in_frame[p] = 1'b1;
      rx_discard[p] = !rx_armed[p];
      rx_beats[p] = 0;
      // time the latency from the cycle the SOF beat first stood at the pins
      rx_sof[p] = (driver_beat[p] == 0) ? driver_shown[p] : edge_no - 1;
      rx_tag[p] = tag;
      rx_bytes[p].delete();
      rx_entry[p] = null;
    end
    count = (last && keep == 8'h0F) ? 4 : 8;
    for (int k = 0; k < count; k++) rx_bytes[p].push_back(data[8 * k +: 8]);
    if (!rx_discard[p] && rx_beats[p] < 2) begin
      has_vft = (rx_bytes[p][0] == 8'h50);
      if (rx_beats[p] == 0 && has_vft && last) counters.count(p, C_LONE);
      else if ((rx_beats[p] == 0 && !has_vft) || (rx_beats[p] == 1 && has_vft)) begin
        b = rx_bytes[p];
        if (has_vft)
          create_entry(p, edge_no - 1, 1'b1, {b[2][4:0], b[3][7:1]}, {b[9], b[10], b[11]},
                       (b.size() >= 16) ? {b[13], b[14], b[15]} : 24'd0, tag);
        else
          create_entry(p, edge_no, 1'b0, 12'd0, {b[1], b[2], b[3]}, (b.size() >= 8) ? {b[5], b[6], b[7]} : 24'd0,
                       tag);
      end
    end
    rx_beats[p]++;
    if (last) begin
      if (rx_entry[p] != null) finish_rx_frame(p);
      rx_in_frame[p] = 1'b0;
      rx_armed[p] = 1'b1;
      rx_entry[p] = null;
    end
  endfunction

  function automatic void finish_rx_frame(int p);
    frame_record     e;
    frame_info_t info;
    e = rx_entry[p];
    e.bytes = rx_bytes[p];
    info = frame_parse(e.bytes, 12'd0);
    e.bad = !info.crc_ok || info.short_frame;
    e.complete = 1'b1;
    if (e.bad) counters.count(p, C_BAD);
  endfunction

  function automatic int pick_length(int p);
    if (rng.chance(traffic_min_percent[p])) return MIN_FRAME_BYTES;
    if (rng.chance(traffic_long_percent[p])) return 4 * rng.range(256, 535);
    return 4 * rng.range(8, 128);
  endfunction

  // flow choice: fabrics, routes and zoning pairs set up by the run
  int        port_fabric [PORTS] = '{0, 3, 5, 8};
  bit [11:0] fabric_vfid [FABRICS];
  bit [7:0]  port_hopct [PORTS] = '{8'h21, 8'h42, 8'h63, 8'h84};
  int        flow_fabrics [$];
  bit [7:0]  flow_domains [FABRICS][$];
  bit [47:0] zone_pairs [FABRICS][$];

  initial begin
    for (int f = 0; f < FABRICS; f++) fabric_vfid[f] = 12'(12'h0A0 + f * 12'h111);
    fabric_vfid[15] = 12'hFFF;
  end

  function automatic bit [23:0] random_id(bit [7:0] domain);
    return {domain, 8'(rng.range(0, 255)), 8'(rng.range(0, 255))};
  endfunction

  function automatic void flow_ids(int f, output bit [23:0] did, output bit [23:0] sid);
    bit [47:0] pair;
    if (cfg.zone_en[f] && zone_pairs[f].size() > 0) begin
      pair = zone_pairs[f][rng.below(zone_pairs[f].size())];
      sid = pair[47:24];
      did = pair[23:0];
    end
    else begin
      did = random_id(flow_domains[f][rng.below(flow_domains[f].size())]);
      sid = random_id(8'(rng.range(1, 200)));
    end
  endfunction

  function automatic mac_frame flow_frame(int p, int body, int tag_percent, bit corrupt, int gap, int tag);
    bit        has_vft;
    int        f;
    bit [23:0] did;
    bit [23:0] sid;
    has_vft = rng.chance(tag_percent);
    f = has_vft ? flow_fabrics[rng.below(flow_fabrics.size())] : port_fabric[p];
    flow_ids(f, did, sid);
    return make_frame(has_vft, fabric_vfid[f], did, sid, body, corrupt, gap, tag);
  endfunction

  // frames of one and two beats, lone VFT words and short frames, on the port's own fabric
  function automatic mac_frame short_frame(int p, int gap);
    bit [23:0] did;
    bit [23:0] sid;
    int        f;
    int        kind;
    bit        has_vft;
    int        total;
    byte unsigned bytes [$];
    f = port_fabric[p];
    flow_ids(f, did, sid);
    kind = rng.below(6);
    case (kind)
      0: begin has_vft = 1'b0; total = 8; end
      1: begin has_vft = 1'b0; total = 12; end
      2: begin has_vft = 1'b0; total = 16; end
      3: begin has_vft = 1'b1; total = 16; end
      4: begin has_vft = 1'b1; total = rng.chance(50) ? 8 : 4; end
      default: begin has_vft = 1'b0; total = 24; end
    endcase
    if (has_vft && total <= 8) begin
      frame_build(bytes, 1'b1, fabric_vfid[f], did, sid, 12, 1'b0, rng);
      while (bytes.size() > total) void'(bytes.pop_back());
    end
    else frame_build(bytes, has_vft, fabric_vfid[f], did, sid, total, rng.chance(20), rng);
    return beats_of(bytes, gap, 0);
  endfunction

  function automatic void refill(int p);
    mac_frame frame;
    if (traffic_stop_cycle > 0 && int'(cycle) >= traffic_stop_cycle) traffic_left[p] = 0;
    if (traffic_left[p] == 0 || driver_queue[p].size() >= 2) return;
    case (traffic_kind[p])
      1: frame = short_frame(p, rng.chance(20) ? 0 : 1);
      2: frame = make_frame(1'b0, 12'd0, random_id(flow_domains[port_fabric[p]][0]), random_id(8'h11),
                            rng.chance(50) ? 8 : 12, 1'b0, 0, 0);
      default: frame = flow_frame(p, pick_length(p), traffic_tag_percent[p], rng.chance(traffic_bad_percent[p]), traffic_gap[p], 0);
    endcase
    driver_queue[p].push_back(frame);
    traffic_left[p]--;
  endfunction

  function automatic void rx_step(bit checking);
    bit accept;
    for (int p = 0; p < PORTS; p++) begin
      if (driver_accepted[p]) begin
        driver_beat[p]++;
        if (driver_beat[p] >= driver_frame[p].data.size()) driver_frame[p] = null;
        driver_accepted[p] = 1'b0;
      end
      if (driver_frame[p] == null && !driver_hold[p]) begin
        if (driver_next[p] == null) begin
          refill(p);
          if (driver_queue[p].size() > 0) begin
            driver_next[p] = driver_queue[p].pop_front();
            driver_gap[p] = driver_next[p].gap;
          end
        end
        if (driver_next[p] != null) begin
          if (driver_gap[p] > 0) driver_gap[p]--;
          else begin
            driver_frame[p] = driver_next[p];
            driver_next[p] = null;
            driver_beat[p] = 0;
            driver_shown[p] = int'(cycle);
          end
        end
      end
      if (driver_frame[p] != null) begin
        rx_tvalid[p] = 1'b1;
        rx_tdata[p] = driver_frame[p].data[driver_beat[p]];
        rx_tkeep[p] = (driver_beat[p] == driver_frame[p].data.size() - 1) ? driver_frame[p].keep[driver_beat[p]] : 8'hFF;
        rx_tlast[p] = (driver_beat[p] == driver_frame[p].data.size() - 1);
      end
      else begin
        rx_tvalid[p] = 1'b0;
        rx_tdata[p] = rng.next64();
        rx_tkeep[p] = 8'(rng.below(256));
        rx_tlast[p] = 1'(rng.below(2));
      end
      accept = rx_tvalid[p] && rx_tready[p];
      if (checking && rx_tready[p] && !reset_reported) begin
        error($sformatf("rx%0d_tready high %0d cycles after rst_n fell", p, int'(cycle) - reset_fall_edge));
        reset_reported = 1'b1;
      end
      if (measure_on && rx_tvalid[p]) begin
        offered[p]++;
        if (accept) accepted[p]++;
        else stall_cycles[p]++;
      end
      if (accept) begin
        driver_accepted[p] = 1'b1;
        if (!reset_active) rx_beat(p, rx_tdata[p], rx_tkeep[p], rx_tlast[p], driver_frame[p].tag, int'(cycle) + 1);
      end
      else if (!rx_tvalid[p] && rx_tready[p] && !reset_active) begin
        rx_armed[p] = 1'b1;
        if (rx_in_frame[p] && rx_discard[p]) rx_in_frame[p] = 1'b0;
      end
    end
  endfunction

  // tx side

  function automatic bit tx_ready_policy(int p);
    case (tx_mode[p])
      1: return rng.chance(50);
      2: return rng.chance(85);
      default: return 1'b1;
    endcase
  endfunction

  function automatic void tx_frame_done(int p);
    frame_record      e;
    byte unsigned body [$];
    byte unsigned expect_bytes [$];
    int           n;
    int           beats;
    bit [63:0]    want;
    bit [7:0]     want_keep;
    bit [63:0]    mask;
    bit           bad_seen;
    e = null;
    foreach (entries[p][k]) begin
      if (e == null && entries[p][k].state == ST_FORWARD && !entries[p][k].sent) e = entries[p][k];
    end
    if (e == null) begin
      error($sformatf("tx%0d frame of %0d words with no forwarded frame due", p, tx_words[p].size()));
      return;
    end
    e.sent = 1'b1;
    tx_done[p]++;
    if (!e.complete) begin
      error($sformatf("tx%0d sent the end of %s before its last beat arrived", p, entry_text(e)));
      return;
    end
    body = e.bytes;
    if (e.has_vft) begin
      for (int k = 0; k < 8; k++) void'(body.pop_front());
    end
    egress_frame(body, e.chosen.route[14], e.chosen.vfid, cfg.hopct[p], e.bad, expect_bytes);
    n = expect_bytes.size();
    beats = (n + 7) / 8;
    if (tx_words[p].size() != beats) begin
      error($sformatf("tx%0d sent %0d words for %s, expected %0d (tag %0d, bad %0d)", p, tx_words[p].size(),
                      entry_text(e), beats, e.chosen.route[14], e.bad));
      return;
    end
    bad_seen = 1'b0;
    for (int i = 0; i < beats && !bad_seen; i++) begin
      want = 64'd0;
      mask = 64'd0;
      for (int b = 0; b < 8; b++) begin
        if (8 * i + b < n) begin
          want[8 * b +: 8] = expect_bytes[8 * i + b];
          mask[8 * b +: 8] = 8'hFF;
        end
      end
      want_keep = (n - 8 * i >= 8) ? 8'hFF : 8'h0F;
      if (((tx_words[p][i] ^ want) & mask) != 64'd0 || tx_keeps[p][i] != want_keep) begin
        error($sformatf("tx%0d word %0d of %s: got %016h keep %02h, expected %016h keep %02h (tag %0d, bad %0d)",
                        p, i, entry_text(e), tx_words[p][i], tx_keeps[p][i], want, want_keep,
                        e.chosen.route[14], e.bad));
        bad_seen = 1'b1;
      end
    end
    prune(p);
  endfunction

  function automatic void tx_word(int p, bit [63:0] data, bit [7:0] keep, bit last);
    if (tx_words[p].size() == 0) begin
      tx_started[p]++;
      if (bm_granted[p].size() == 0) error($sformatf("tx%0d starts a frame that the buffer manager has not granted", p));
    end
    tx_words[p].push_back(data);
    tx_keeps[p].push_back(keep);
    if (!last && keep != 8'hFF) error($sformatf("tx%0d tkeep %02h on a beat before tlast", p, keep));
    if (last && keep != 8'hFF && keep != 8'h0F) error($sformatf("tx%0d tkeep %02h on the tlast beat", p, keep));
    if (last) begin
      tx_frame_done(p);
      if (bm_granted[p].size() > 0) begin
        release_due.push_back(int'(cycle) + 1 + release_latency + rng.below(release_jitter + 1));
        release_fabric.push_back(bm_granted[p][0].fabric);
        void'(bm_granted[p].pop_front());
      end
      tx_words[p].delete();
      tx_keeps[p].delete();
    end
  endfunction

  function automatic void tx_step(bit checking);
    bit ready;
    for (int p = 0; p < PORTS; p++) begin
      if (checking && tx_tvalid[p] && !reset_reported) begin
        error($sformatf("tx%0d_tvalid high %0d cycles after rst_n fell", p, int'(cycle) - reset_fall_edge));
        reset_reported = 1'b1;
      end
      if (tx_hold[p] && !reset_active) begin
        if (!tx_tvalid[p]) error($sformatf("tx%0d_tvalid fell before its word was transferred", p));
        else if (tx_tdata[p] != tx_hold_data[p] || tx_tkeep[p] != tx_hold_keep[p] || tx_tlast[p] != tx_hold_last[p])
          error($sformatf("tx%0d word changed while tready was low: %016h/%02h/%0d to %016h/%02h/%0d", p,
                          tx_hold_data[p], tx_hold_keep[p], tx_hold_last[p], tx_tdata[p], tx_tkeep[p], tx_tlast[p]));
      end
      ready = tx_ready_policy(p);
      tx_tready[p] = ready;
      if (tx_tvalid[p] && ready && !reset_active) tx_word(p, tx_tdata[p], tx_tkeep[p], tx_tlast[p]);
      tx_hold[p] = tx_tvalid[p] && !ready && !reset_active;
      tx_hold_data[p] = tx_tdata[p];
      tx_hold_keep[p] = tx_tkeep[p];
      tx_hold_last[p] = tx_tlast[p];
    end
  endfunction

  // buffer manager

  function automatic void bm_reset();
    for (int p = 0; p < PORTS; p++) begin
      bm_ungranted[p].delete();
      bm_granted[p].delete();
    end
    release_due.delete();
    release_fabric.delete();
  endfunction

  function automatic void bm_step();
    int  slot;
    int  p;
    bit  granted;
    slot = int'(cycle) % 8;
    bm_gnt_valid = 1'b0;
    bm_gnt_port = 2'(rng.below(4));
    bm_rel_valid = 1'b0;
    bm_rel_fabric = 5'(rng.below(32));
    if (bm_up_prev && !bm_up) begin
      bm_reset();
      bm_low_cycles = 0;
    end
    bm_up_prev = bm_up;
    if (!bm_up) begin
      // A buffer manager that registers bm_up still sends a grant and a release in
      // the cycles after it falls; the slice ignores them.
      if (bm_low_cycles < bm_late_cycles) begin
        bm_gnt_valid = 1'b1;
        bm_rel_valid = 1'b1;
        bm_late_sent++;
      end
      bm_low_cycles++;
      delayed_grant_valid[slot] = bm_gnt_valid;
      delayed_grant_port[slot] = bm_gnt_port;
      delayed_release_valid[slot] = bm_rel_valid;
      delayed_release_fabric[slot] = bm_rel_fabric;
      return;
    end

    // grants
    granted = 1'b0;
    if (manual_grant_cycle.size() > 0 && manual_grant_cycle[0] <= int'(cycle)) begin
      bm_gnt_valid = 1'b1;
      bm_gnt_port = 2'(manual_grant_port[0]);
      void'(manual_grant_cycle.pop_front());
      void'(manual_grant_port.pop_front());
      granted = 1'b1;
    end
    for (int k = 0; k < PORTS && !granted; k++) begin
      p = (grant_turn + k) % PORTS;
      if (!grant_hold[p] && bm_ungranted[p].size() > 0 && bm_ungranted[p][0].seen + grant_latency[p] <= int'(cycle)) begin
        bm_gnt_valid = 1'b1;
        bm_gnt_port = 2'(p);
        bm_granted[p].push_back(bm_ungranted[p][0]);
        void'(bm_ungranted[p].pop_front());
        grant_turn = (p + 1) % PORTS;
        granted = 1'b1;
      end
    end
    delayed_grant_valid[slot] = bm_gnt_valid;
    delayed_grant_port[slot] = bm_gnt_port;

    // releases
    if (manual_release_cycle.size() > 0 && manual_release_cycle[0] <= int'(cycle)) begin
      if (manual_release_cycle[0] < int'(cycle)) error($sformatf("bench scheduled a release for cycle %0d too late", manual_release_cycle[0]));
      bm_rel_valid = 1'b1;
      bm_rel_fabric = manual_release_fabric[0];
      void'(manual_release_cycle.pop_front());
      void'(manual_release_fabric.pop_front());
    end
    else if (!release_hold && release_due.size() > 0 && release_due[0] <= int'(cycle)) begin
      bm_rel_valid = 1'b1;
      bm_rel_fabric = release_fabric[0];
      void'(release_due.pop_front());
      void'(release_fabric.pop_front());
    end
    delayed_release_valid[slot] = bm_rel_valid;
    delayed_release_fabric[slot] = bm_rel_fabric;
  endfunction

  // core reset

  function automatic void flush_for_reset();
    resets_seen++;
    for (int p = 0; p < PORTS; p++) begin
      entries[p].delete();
      rx_in_frame[p] = 1'b0;
      rx_armed[p] = 1'b0;
      rx_entry[p] = null;
      tx_words[p].delete();
      tx_keeps[p].delete();
      tx_hold[p] = 1'b0;
    end
    counters.clear();
    admission.clear();
    cfg.clear();
    change_pending = 1'b0;
    for (int k = 0; k < 8; k++) begin
      delayed_grant_valid[k] = 1'b0;
      delayed_release_valid[k] = 1'b0;
    end
    manual_grant_cycle.delete();
    manual_grant_port.delete();
    manual_release_cycle.delete();
    manual_release_fabric.delete();
  endfunction

  function automatic void reset_step(output bit checking, output bit live);
    bit link_up;
    if (reset_flush) begin
      if (cycle > 0) note($sformatf("core reset: rst_n fell after edge %0d", reset_fall_edge));
      flush_for_reset();
      reset_flush = 1'b0;
    end

    link_up = bm_up;

    if (reset_active && rst_n && int'(cycle) >= reset_rise_edge + 3 && int'(cycle) >= reset_fall_edge + 3 && link_up) begin
      reset_active = 1'b0;
      note($sformatf("bm_up rose %0d cycles after rst_n rose", int'(cycle) - reset_rise_edge));
    end
    if (reset_active && rst_n && int'(cycle) > reset_rise_edge + 600 && !reset_late_reported) begin
      error("bm_up still low 600 cycles after rst_n rose");
      reset_late_reported = 1'b1;
    end
    checking = reset_active && int'(cycle) >= reset_fall_edge + 3;
    live = !reset_active;
    if (checking && !reset_reported) begin
      if (link_up) begin
        error($sformatf("bm_up high %0d cycles after rst_n fell", int'(cycle) - reset_fall_edge));
        reset_reported = 1'b1;
      end
      else if (bm_req_valid) begin
        error($sformatf("bm_req_valid high %0d cycles after rst_n fell", int'(cycle) - reset_fall_edge));
        reset_reported = 1'b1;
      end
    end
    if (!reset_active && bm_up_prev && !bm_up) error("bm_up fell without a core reset");
  endfunction

  // per-cycle work, at the falling edge of clk

  always @(negedge clk) begin
    bit checking;
    bit live;
    cycle++;
    reset_step(checking, live);
    edge_model(live);
    rx_step(checking);
    tx_step(checking);
    bm_step();
  end

  // APB master

  int unsigned pclk_edges = 0;
  bit          preset_active = 1'b1;
  int          preset_fall = 0;
  bit          preset_reported = 1'b0;

  always @(posedge pclk) pclk_edges++;

  always @(negedge presetn) begin
    preset_fall = int'(pclk_edges);
    preset_active = 1'b1;
    preset_reported = 1'b0;
  end

  always @(negedge pclk) begin
    if (preset_active && !presetn && int'(pclk_edges) >= preset_fall + 4 && pready && !preset_reported) begin
      error("pready high while presetn is low");
      preset_reported = 1'b1;
    end
    if (presetn) preset_active = 1'b0;
  end

  function automatic bit traffic_live();
    for (int p = 0; p < PORTS; p++) begin
      if (driver_frame[p] != null || driver_next[p] != null || driver_queue[p].size() > 0 || traffic_left[p] > 0) return 1'b1;
      foreach (entries[p][k]) begin
        if (entries[p][k].state == ST_OPEN) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit affects_lookup(bit [11:0] addr, bit [31:0] data);
    if (addr == REG_ZONE_EN || addr == REG_SVC_PORTS) return 1'b1;
    if (addr >= REG_PORT_CFG && addr < REG_PORT_CFG + 16) return 1'b1;
    if (addr == REG_TBL_CMD && data == 32'd1) return 1'b1;
    if (addr >= REG_VFMAP && addr < REG_VFMAP + 4 * FABRICS) return 1'b1;
    if (addr >= REG_QUOTA && addr < REG_QUOTA + 4 * FABRICS) return 1'b1;
    return 1'b0;
  endfunction

  // Frames whose lookup can fall on either side of the write get both outcomes as candidates.
  function automatic void begin_change(bit [11:0] addr, bit [31:0] data);
    if (addr == REG_TBL_CMD) begin
      table_in_flight = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        foreach (entries[p][k]) begin
          if (entries[p][k].state == ST_OPEN && entries[p][k].sof >= int'(cycle) - 14) mark_contended(entries[p][k]);
        end
      end
    end
    if (!affects_lookup(addr, data) || !traffic_live()) return;
    cfg_next.copy_from(cfg);
    cfg_next.write(addr, data);
    change_pending = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      foreach (entries[p][k]) begin
        if (entries[p][k].state == ST_OPEN && entries[p][k].sof >= int'(cycle) - 20) add_candidate(entries[p][k], cfg_next);
      end
    end
  endfunction

  function automatic void end_change(bit [11:0] addr, bit [31:0] data, bit performed);
    if (performed) begin
      cfg.write(addr, data);
      if (addr == REG_ERR) begin
        if (data[0]) admission.rel_zero = 1'b0;
        if (data[1]) admission.gnt_none = 1'b0;
      end
      if (addr >= REG_CNT && addr < REG_CNT + 12'h080 && addr[4:2] < 3'd6) begin
        counters.low[addr[6:5]][addr[4:2]] = 0;
        counters.high[addr[6:5]][addr[4:2]] = 0;
      end
    end
    change_pending = 1'b0;
    table_in_flight = 1'b0;
  endfunction

  localparam int KIND_RAW = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_READ = 2;
  localparam int KIND_CHECK = 3;
  localparam int KIND_CHECK_MODEL = 4;
  localparam int KIND_UNSTABLE = 5;

  // An unstable transfer moves to wait_addr and wait_data after its first access cycle.
  typedef struct {
    int        kind;
    bit        write;
    bit [11:0] addr;
    bit [31:0] data;
    bit [11:0] wait_addr;
    bit [31:0] wait_data;
  } apb_call_t;

  apb_call_t apb_calls [$];
  int        apb_issued = 0;
  int        apb_completed = 0;
  int        apb_writes = 0;
  bit [31:0] apb_result_data [16];
  bit        apb_result_err [16];
  bit        apb_result_aborted [16];
  event      apb_posted;
  event      apb_done;
  int        command_cycles = 0;
  int        wait_states = 0;

  // Every transfer runs in the one process below, so that the code of a transfer exists once.
  task automatic apb_call(int kind, bit write, bit [11:0] addr, bit [31:0] data, output bit [31:0] read_data,
                          output bit err, output bit aborted, input bit [11:0] wait_addr = 12'd0,
                          input bit [31:0] wait_data = 32'd0);
    int ticket;
    ticket = apb_issued;
    apb_issued++;
    apb_calls.push_back('{kind, write, addr, data, wait_addr, wait_data});
    ->apb_posted;
    while (apb_completed <= ticket) @(apb_done);
    read_data = apb_result_data[ticket % 16];
    err = apb_result_err[ticket % 16];
    aborted = apb_result_aborted[ticket % 16];
  endtask

  // A finished transfer leaves psel high; the next one starts at the following falling edge
  // when it is already posted, so that transfers run back to back.
  initial begin
    apb_call_t call;
    bit [31:0] read_data;
    bit        err;
    bit        aborted;
    bit        refuse;
    bit        known;
    bit [31:0] want;
    int        waited;
    int        start;
    bit        bus_busy;
    bus_busy = 1'b0;
    forever begin
      if (bus_busy) begin
        @(negedge pclk);
        if (apb_calls.size() == 0) begin
          psel = 1'b0;
          penable = 1'b0;
          pwrite = 1'(rng.below(2));
          paddr = 12'(rng.below(4096));
          bus_busy = 1'b0;
        end
      end
      while (apb_calls.size() == 0) @(apb_posted);
      call = apb_calls[0];
      read_data = 32'd0;
      err = 1'b0;
      aborted = 1'b0;
      known = 1'b1;
      want = call.data;
      refuse = 1'b0;
      if (call.kind == KIND_CHECK_MODEL) want = cfg.read(call.addr, known);
      if (call.kind == KIND_WRITE) begin
        refuse = cfg.write_refused(call.addr, call.data, 1'b1);
        begin_change(call.addr, call.data);
      end

      // setup and access phases
      if (known) begin
        if (!bus_busy) @(negedge pclk);
        start = int'(cycle);
        psel = 1'b1;
        penable = 1'b0;
        paddr = call.addr;
        pwrite = call.write;
        pwdata = call.write ? call.data : 32'(rng.next64());
        @(negedge pclk);
        penable = 1'b1;
        waited = 0;
        forever begin
          if (!presetn) begin
            aborted = 1'b1;
            break;
          end
          if (pready) begin
            read_data = prdata;
            err = pslverr;
            break;
          end
          waited++;
          if (waited > 4000) fail_now($sformatf("APB transfer to %03h hung", call.addr));
          if (call.kind == KIND_UNSTABLE && waited > 1) begin
            paddr = call.wait_addr;
            pwdata = call.wait_data;
          end
          @(negedge pclk);
        end
        wait_states = waited;
        bus_busy = !aborted;
        if (aborted) begin
          psel = 1'b0;
          penable = 1'b0;
        end
        if (call.addr == REG_TBL_CMD) command_cycles = int'(cycle) - start;
      end

      // outcome against the model
      case (call.kind)
        KIND_WRITE: begin
          apb_writes++;
          if (aborted) error($sformatf("APB write %03h aborted", call.addr));
          if (err != refuse)
            error($sformatf("APB write %03h = %08h: pslverr %0d, expected %0d", call.addr, call.data, err, refuse));
          end_change(call.addr, call.data, !err && !aborted);
        end
        KIND_READ, KIND_CHECK, KIND_CHECK_MODEL: begin
          if (known && (aborted || err))
            error($sformatf("APB read %03h: pslverr %0d aborted %0d", call.addr, err, aborted));
          else if (known && call.kind != KIND_READ && read_data != want)
            error($sformatf("register %03h reads %08h, expected %08h", call.addr, read_data, want));
        end
        default: ;
      endcase
      apb_result_data[apb_completed % 16] = read_data;
      apb_result_err[apb_completed % 16] = err;
      apb_result_aborted[apb_completed % 16] = aborted;
      void'(apb_calls.pop_front());
      apb_completed++;
      ->apb_done;
    end
  end

  task automatic apb_xfer(input bit write, input bit [11:0] addr, input bit [31:0] write_data, output bit [31:0] read_data,
                          output bit err, output bit aborted);
    apb_call(KIND_RAW, write, addr, write_data, read_data, err, aborted);
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data);
    bit [31:0] read_data;
    bit        err;
    bit        aborted;
    apb_call(KIND_WRITE, 1'b1, addr, data, read_data, err, aborted);
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
    bit err;
    bit aborted;
    apb_call(KIND_READ, 1'b0, addr, 32'd0, data, err, aborted);
  endtask

  task automatic reg_check(bit [11:0] addr, bit [31:0] expect_value);
    bit [31:0] data;
    bit        err;
    bit        aborted;
    apb_call(KIND_CHECK, 1'b0, addr, expect_value, data, err, aborted);
  endtask

  // a register whose value the configuration model holds
  task automatic reg_check_model(bit [11:0] addr);
    bit [31:0] data;
    bit        err;
    bit        aborted;
    apb_call(KIND_CHECK_MODEL, 1'b0, addr, 32'd0, data, err, aborted);
  endtask

  task automatic run_ops(ref apb_op_t ops[$], output bit [63:0] read_data);
    bit [31:0] word;
    read_data = 64'd0;
    foreach (ops[k]) begin
      if (ops[k].write) reg_write(ops[k].addr, ops[k].data);
      else begin
        reg_read(ops[k].addr, word);
        if (ops[k].addr == REG_TBL_RDATA_LO) read_data[31:0] = word;
        else read_data[63:32] = word;
      end
    end
  endtask

  task automatic table_write(bit zone, int index, bit [63:0] data);
    apb_op_t   ops [$];
    bit [63:0] unused;
    table_write_ops(zone, 11'(index), data, ops);
    run_ops(ops, unused);
  endtask

  task automatic table_read_check(bit zone, int index);
    apb_op_t   ops [$];
    bit [63:0] data;
    bit [63:0] want;
    table_read_ops(zone, 11'(index), ops);
    run_ops(ops, data);
    want = zone ? cfg.zone_word[index] : cfg.domain_word[index];
    if (data != want) error($sformatf("%s table word %03h reads %016h, expected %016h", zone ? "zoning" : "domain",
                                      index, data, want));
  endtask

  task automatic zone_apply(ref zone_op_t ops[$]);
    foreach (ops[k]) table_write(1'b1, int'(ops[k].index), ops[k].data);
  endtask

  task automatic zone_insert(bit [4:0] fabric, bit [23:0] sid, bit [23:0] did);
    zone_op_t ops [$];
    if (!planner.insert(zone_key(fabric, sid, did), ops)) fail_now("zoning planner found no place");
    zone_apply(ops);
  endtask

  // run helpers

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  function automatic int total_entries();
    return sof_count[0] + sof_count[1] + sof_count[2] + sof_count[3];
  endfunction

  function automatic bit drivers_idle();
    for (int p = 0; p < PORTS; p++) begin
      if (driver_frame[p] != null || driver_next[p] != null || driver_queue[p].size() > 0 || traffic_left[p] > 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit bench_quiet();
    if (!drivers_idle()) return 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (entries[p].size() > 0 || tx_words[p].size() > 0 || bm_ungranted[p].size() > 0 || bm_granted[p].size() > 0)
        return 1'b0;
    end
    if (release_due.size() > 0 || manual_release_cycle.size() > 0 || manual_grant_cycle.size() > 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void report_state();
    for (int p = 0; p < PORTS; p++) begin
      note($sformatf("port %0d: driver %0s, %0d queued, %0d entries, %0d tx words, %0d ungranted, %0d granted",
                     p, (driver_frame[p] != null) ? "busy" : "idle", driver_queue[p].size(), entries[p].size(),
                     tx_words[p].size(), bm_ungranted[p].size(), bm_granted[p].size()));
      if (entries[p].size() > 0) note($sformatf("  head: %s state %0d", entry_text(entries[p][0]), entries[p][0].state));
    end
    note($sformatf("releases pending %0d", release_due.size()));
  endfunction

  task automatic drain(int limit = 30000);
    int waited;
    waited = 0;
    while (!bench_quiet()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        report_state();
        fail_now("traffic did not drain");
      end
    end
    wait_cycles(40);
    if (!bench_quiet()) begin
      report_state();
      fail_now("traffic restarted after draining");
    end
  endtask

  task automatic wait_drivers(int limit = 200000);
    int waited;
    waited = 0;
    while (!drivers_idle()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) fail_now("drivers did not finish");
    end
  endtask

  task automatic wait_core_up(int limit = 2000);
    int waited;
    waited = 0;
    while (reset_active) begin
      @(negedge clk);
      waited++;
      if (waited > limit) fail_now("core did not leave reset");
    end
  endtask

  task automatic check_counters();
    bit [31:0] value;
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < 6; c++) begin
        reg_read(12'(REG_CNT + 32 * p + 4 * c), value);
        if (!counters.in_range(p, c, value))
          error($sformatf("counter port %0d cause %0d reads %0d, expected %0d..%0d", p, c, value,
                          counters.low[p][c], counters.high[p][c]));
      end
    end
  endtask

  task automatic check_counts();
    bit [31:0] value;
    for (int f = 0; f < FABRICS; f++) begin
      reg_read(12'(REG_COUNT + 4 * f), value);
      if (value != 32'(admission.count[f])) error($sformatf("COUNT %0d reads %0d, expected %0d", f, value, admission.count[f]));
    end
  endtask

  task automatic check_err();
    reg_check(REG_ERR, {30'd0, admission.gnt_none, admission.rel_zero});
  endtask

  task automatic check_all_registers();
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_STATUS, 32'((FABRICS << 8) | 1));
    check_err();
    reg_check_model(REG_ZONE_EN);
    reg_check_model(REG_SVC_PORTS);
    for (int n = 0; n < PORTS; n++) reg_check_model(12'(REG_PORT_CFG + 4 * n));
    reg_check_model(REG_TBL_ADDR);
    reg_check_model(REG_TBL_WDATA_LO);
    reg_check_model(REG_TBL_WDATA_HI);
    reg_check_model(REG_TBL_RDATA_LO);
    reg_check_model(REG_TBL_RDATA_HI);
    for (int f = 0; f < FABRICS; f++) begin
      reg_check_model(12'(REG_VFMAP + 4 * f));
      reg_check_model(12'(REG_QUOTA + 4 * f));
    end
    check_counts();
    check_counters();
  endtask

  task automatic finish_test();
    $display("FIGURE cycles %0d", cycle);
    if (errors > 0) fail_now($sformatf("%0d mismatches", errors));
    $display("BENCH PASS");
    $finish;
  endtask

  // start-up and configuration

  task automatic startup();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(40.3);
    presetn = 1'b1;
    #(5.4);
    rst_n = 1'b1;
    wait_core_up();
    wait_cycles(4);
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_STATUS, 32'((FABRICS << 8) | 1));
  endtask

  function automatic bit [63:0] random_route_word();
    bit [63:0] word;
    for (int lane = 0; lane < 4; lane++) begin
      word[16 * lane +: 16] = {1'b1, (lane == 0) ? 1'b1 : (lane == 1) ? 1'b0 : 1'(rng.below(2)), 14'(rng.below(16384))};
    end
    return word;
  endfunction

  task automatic set_routes(int f, int word_index, bit [63:0] word);
    table_write(1'b0, f * 64 + word_index, word);
    for (int lane = 0; lane < 4; lane++) begin
      if (word[16 * lane + 15] && word_index == 1) flow_domains[f].push_back(8'(4 * word_index + lane));
    end
  endtask

  // fabrics 0 2 3 5 8 11 13 carry traffic; 9 shadows 2, 14 is invalid, 15 has no routes
  task automatic setup_fabrics(bit zoning);
    int list [$] = '{0, 2, 3, 5, 8, 11, 13};
    flow_fabrics = list;
    for (int f = 0; f < FABRICS; f++) flow_domains[f].delete();
    foreach (list[k]) reg_write(12'(REG_VFMAP + 4 * list[k]), {19'd0, 1'b1, fabric_vfid[list[k]]});
    reg_write(12'(REG_VFMAP + 4 * 9), {19'd0, 1'b1, fabric_vfid[2]});
    reg_write(12'(REG_VFMAP + 4 * 14), {19'd0, 1'b0, 12'h777});
    reg_write(12'(REG_VFMAP + 4 * 15), {19'd0, 1'b1, fabric_vfid[15]});
    for (int n = 0; n < PORTS; n++)
      reg_write(12'(REG_PORT_CFG + 4 * n), {8'd0, port_hopct[n], 4'd0, fabric_vfid[port_fabric[n]]});
    foreach (list[k]) reg_write(12'(REG_QUOTA + 4 * list[k]), 32'd1023);
    reg_write(12'(REG_QUOTA + 4 * 9), 32'd1023);
    reg_write(12'(REG_QUOTA + 4 * 15), 32'd1023);
    foreach (list[k]) set_routes(list[k], 1, random_route_word());
    set_routes(0, 63, random_route_word());
    if (zoning) begin
      set_routes(5, 63, random_route_word());
      set_routes(11, 63, random_route_word());
      reg_write(REG_ZONE_EN, (32'd1 << 5) | (32'd1 << 11));
      reg_write(REG_SVC_PORTS, 32'b0101);
      planner.clear();
      zone_pairs[5].delete();
      zone_pairs[11].delete();
      for (int k = 0; k < 12; k++) begin
        bit [23:0] sid;
        bit [23:0] did;
        int        f;
        f = (k < 6) ? 5 : 11;
        sid = random_id(8'(rng.range(1, 200)));
        did = random_id(8'(rng.range(4, 6)));
        zone_pairs[f].push_back({sid, did});
        zone_insert(5'(f), sid, did);
      end
    end
  endtask

  task automatic traffic_all(int frames, int kind, int tag_percent, int min_pct, int long_pct, int gap);
    for (int p = 0; p < PORTS; p++) begin
      traffic_kind[p] = kind;
      traffic_tag_percent[p] = tag_percent;
      traffic_min_percent[p] = min_pct;
      traffic_long_percent[p] = long_pct;
      traffic_gap[p] = gap;
      traffic_left[p] = frames;
    end
  endtask

  // one frame on one port, the rest of the slice idle; returns its entry once the header is seen
  task automatic send_single(int p, mac_frame frame, output frame_record e);
    int waited;
    frame_record previous;
    previous = last_entry[p];
    driver_queue[p].push_back(frame);
    waited = 0;
    while (last_entry[p] == previous) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) fail_now($sformatf("port %0d did not take a frame", p));
    end
    e = last_entry[p];
  endtask

  // runs

  task automatic run_workload();
    real    busy_start;
    real    busy_end;
    real    idle_start;
    real    idle_end;
    longint lowest;
    longint bits;
    startup();
    setup_fabrics(1'b1);
    for (int p = 0; p < PORTS; p++) grant_latency[p] = 2;
    release_latency = 10;
    release_jitter = 16;
    wait_cycles(8);
    note("busy phase");
    busy_start = $realtime;
    measure_on = 1'b1;
    traffic_stop_cycle = int'(cycle) + 9000;
    traffic_all(1000000, 0, 50, 45, 6, 1);
    wait_drivers();
    measure_on = 1'b0;
    busy_end = $realtime;
    traffic_stop_cycle = 0;
    drain();
    wait_cycles(100);
    note("idle phase");
    idle_start = $realtime;
    wait_cycles(2200);
    idle_end = $realtime;
    lowest = 64;
    for (int p = 0; p < PORTS; p++) begin
      bits = (offered[p] > 0) ? (64 * accepted[p]) / offered[p] : 0;
      note($sformatf("port %0d: %0d words offered, %0d accepted, %0d stalls", p, offered[p], accepted[p], stall_cycles[p]));
      if (bits < lowest) lowest = bits;
    end
    $display("FIGURE port_bits_per_cycle %0d", lowest);
    $display("FIGURE busy_start_ns %0d", longint'(busy_start));
    $display("FIGURE busy_end_ns %0d", longint'(busy_end));
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end));
    for (int p = 0; p < PORTS; p++) begin
      if (stall_cycles[p] > 0)
        error($sformatf("rx%0d_tready was low in %0d cycles in which the MAC offered a word of legal traffic", p,
                        stall_cycles[p]));
    end
    check_counters();
    check_counts();
    check_err();
    finish_test();
  endtask

  task automatic run_burst();
    int gap_max;
    int edges [$];
    int same;
    startup();
    setup_fabrics(1'b0);
    for (int p = 0; p < PORTS; p++) grant_latency[p] = 1;
    release_latency = 6;
    for (int b = 0; b < 24; b++) begin
      drain();
      same = flow_fabrics[rng.below(flow_fabrics.size())];
      for (int p = 0; p < PORTS; p++) begin
        bit [23:0] did;
        bit [23:0] sid;
        int        f;
        f = (b % 3 == 0) ? same : flow_fabrics[rng.below(flow_fabrics.size())];
        flow_ids(f, did, sid);
        driver_queue[p].push_back(make_frame((b % 3 == 0) || rng.chance(50), fabric_vfid[f], did, sid,
                                          rng.chance(50) ? MIN_FRAME_BYTES : 4 * rng.range(8, 60), 1'b0, 0,
                                          BURST_TAG + b));
      end
    end
    drain();
    gap_max = 0;
    for (int b = 0; b < 24; b++) begin
      if (burst_sofs[b].size() != 4 || burst_sofs[b][0] != burst_sofs[b][1] || burst_sofs[b][0] != burst_sofs[b][2] ||
          burst_sofs[b][0] != burst_sofs[b][3])
        error($sformatf("burst %0d did not start in one cycle", b));
      edges = burst_edges[b];
      edges.sort();
      if (edges.size() != 4) error($sformatf("burst %0d raised %0d requests", b, edges.size()));
      for (int k = 1; k < edges.size(); k++) begin
        if (edges[k] - edges[k - 1] > gap_max) gap_max = edges[k] - edges[k - 1];
      end
    end
    $display("FIGURE request_gap_cycles %0d", gap_max);
    check_counters();
    check_counts();
    finish_test();
  endtask

  task automatic run_latency();
    frame_record e;
    int      body;
    startup();
    setup_fabrics(1'b1);
    for (int k = 0; k < 24; k++) begin
      drain();
      wait_cycles(7);
      body = (k % 3 == 0) ? MIN_FRAME_BYTES : (k % 3 == 1) ? 4 * rng.range(8, 100) : 4 * rng.range(256, 535);
      send_single(k % 4, flow_frame(k % 4, body, (k % 2) ? 100 : 0, 1'b0, 1, 0), e);
    end
    drain();
    note($sformatf("%0d frames requested", latency_count));
    $display("FIGURE header_latency_cycles %0d", latency_max);
    check_counters();
    finish_test();
  endtask

  task automatic run_discards();
    mac_frame list [PORTS][$];
    bit [23:0] id;
    bit [23:0] sid;
    bit [23:0] did;
    bit [63:0] word;
    startup();
    setup_fabrics(1'b1);
    for (int p = 0; p < PORTS; p++) grant_latency[p] = 2;

    // fabric 13 zoned with an empty table, 11 and 2 over quota, cleared routes in 3, 5 and 2
    reg_write(REG_ZONE_EN, (32'd1 << 5) | (32'd1 << 11) | (32'd1 << 13));
    reg_write(12'(REG_QUOTA + 4 * 11), 32'd0);
    reg_write(12'(REG_QUOTA + 4 * 2), 32'd0);
    set_routes(13, 63, random_route_word());
    set_routes(13, 3, random_route_word());
    flow_domains[3] = '{8'h04, 8'h05, 8'h06};
    flow_domains[5] = '{8'h04, 8'h05, 8'h06};
    flow_domains[2] = '{8'h04, 8'h05, 8'h07};
    word = cfg.domain_word[3 * 64 + 1];
    word[63:48] = 16'h0000;
    table_write(1'b0, 3 * 64 + 1, word);
    word = cfg.domain_word[5 * 64 + 1];
    word[63:48] = 16'h3ABC;
    table_write(1'b0, 5 * 64 + 1, word);
    word = cfg.domain_word[2 * 64 + 1];
    word[47:32] = 16'h0000;
    table_write(1'b0, 2 * 64 + 1, word);

    for (int p = 0; p < PORTS; p++) begin
      // plain forwarded frames
      list[p].push_back(flow_frame(p, MIN_FRAME_BYTES, 0, 1'b0, 1, 0));
      list[p].push_back(make_frame(1'b1, fabric_vfid[0], random_id(8'h05), random_id(8'h21), 64, 1'b0, 1, 0));
      // VF_ID misses: an invalid map entry and an unmapped VF_ID
      list[p].push_back(make_frame(1'b1, 12'h777, random_id(8'h05), random_id(8'h21), 64, 1'b0, 1, 0));
      list[p].push_back(make_frame(1'b1, 12'h123, random_id(8'h05), random_id(8'h21), MIN_FRAME_BYTES, 1'b1, 1, 0));
      // zoning miss in fabric 5
      list[p].push_back(make_frame(1'b1, fabric_vfid[5], random_id(8'h04), random_id(8'h77), 48, 1'b0, 1, 0));
      // cleared routes
      list[p].push_back(make_frame(1'b1, fabric_vfid[3], random_id(8'h07), random_id(8'h21), 48, 1'b0, 1, 0));
      list[p].push_back(make_frame(1'b1, fabric_vfid[15], random_id(8'h05), random_id(8'h21), 40, 1'b0, 1, 0));
      // over quota, and NOROUTE ahead of QUOTA
      list[p].push_back(make_frame(1'b1, fabric_vfid[2], random_id(8'h04), random_id(8'h21), 40, 1'b0, 1, 0));
      list[p].push_back(make_frame(1'b1, fabric_vfid[2], random_id(8'h06), random_id(8'h21), 40, 1'b0, 1, 0));
      // ZONEMISS ahead of QUOTA, and a permitted pair over quota
      list[p].push_back(make_frame(1'b1, fabric_vfid[11], random_id(8'h04), random_id(8'h66), 40, 1'b0, 1, 0));
      sid = zone_pairs[11][p][47:24];
      did = zone_pairs[11][p][23:0];
      list[p].push_back(make_frame(1'b1, fabric_vfid[11], did, sid, 40, 1'b0, 1, 0));
      // ZONEMISS ahead of NOROUTE
      list[p].push_back(make_frame(1'b1, fabric_vfid[5], random_id(8'h07), random_id(8'h66), 40, 1'b0, 1, 0));
      // login and name server in a zoned fabric with an empty table
      list[p].push_back(make_frame(1'b1, fabric_vfid[13], 24'hFFFFFE, 24'h000000, 116, 1'b0, 1, 0));
      list[p].push_back(make_frame(1'b1, fabric_vfid[13], 24'hFFFFFC, 24'h0D0400 + 24'(p), 116, 1'b0, 1, 0));
      list[p].push_back(make_frame(1'b1, fabric_vfid[13], 24'hFFFFF0, 24'h0D0400, 40, 1'b0, 1, 0));
      list[p].push_back(make_frame(1'b1, fabric_vfid[13], 24'hFFFFEF, 24'h0D0400, 40, 1'b0, 1, 0));
      // replies from well-known addresses, exempt only on service ports
      list[p].push_back(make_frame(1'b1, fabric_vfid[13], 24'h0D0400, 24'hFFFFFE, 64, 1'b0, 1, 0));
      list[p].push_back(make_frame(1'b1, fabric_vfid[13], 24'h0D0401, 24'hFFFFFC, 64, 1'b0, 1, 0));
      list[p].push_back(make_frame(1'b1, fabric_vfid[13], 24'h0D0402, 24'hFFFFF0, 40, 1'b0, 1, 0));
      list[p].push_back(make_frame(1'b1, fabric_vfid[13], 24'h0D0403, 24'hFFFFEF, 40, 1'b0, 1, 0));
      // lowest matching map entry wins (fabric 2 over 9)
      list[p].push_back(make_frame(1'b1, fabric_vfid[2], random_id(8'h05), random_id(8'h21), 40, 1'b0, 1, 0));
      // permitted pairs in fabric 5
      for (int k = 0; k < 3; k++) begin
        sid = zone_pairs[5][k][47:24];
        did = zone_pairs[5][k][23:0];
        list[p].push_back(make_frame(1'b1, fabric_vfid[5], did, sid, 40, k == 1, 1, 0));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int k = list[p].size() - 1; k > 0; k--) begin
        int       j;
        mac_frame swap;
        j = rng.below(k + 1);
        swap = list[p][k];
        list[p][k] = list[p][j];
        list[p][j] = swap;
      end
      foreach (list[p][k]) driver_queue[p].push_back(list[p][k]);
    end
    drain();
    check_counters();

    // untagged VF_ID miss through the port default
    reg_write(12'(REG_PORT_CFG + 12), {8'd0, port_hopct[3], 4'd0, 12'h777});
    for (int k = 0; k < 5; k++) driver_queue[3].push_back(make_frame(1'b0, 12'd0, random_id(8'h05), random_id(8'h21), 40, 1'b0, 1, 0));
    drain();
    reg_write(12'(REG_PORT_CFG + 12), {8'd0, port_hopct[3], 4'd0, fabric_vfid[port_fabric[3]]});
    for (int k = 0; k < 3; k++) driver_queue[3].push_back(flow_frame(3, 40, 0, 1'b0, 1, 0));
    drain();
    check_counters();
    check_counts();

    // a write clears a counter
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < 6; c++) reg_write(12'(REG_CNT + 32 * p + 4 * c), 32'hFFFF_FFFF);
    end
    check_counters();
    finish_test();
  endtask

  task automatic run_quota();
    frame_record   e;
    bit [31:0] value;
    int        due;
    startup();
    setup_fabrics(1'b0);
    for (int p = 0; p < PORTS; p++) grant_latency[p] = 1;
    release_latency = 4;
    reg_write(12'(REG_QUOTA + 4 * 2), 32'd3);

    // fill fabric 2 to its quota
    note("fabric at its quota");
    release_hold = 1'b1;
    for (int k = 0; k < 4; k++) begin
      send_single(0, make_frame(1'b1, fabric_vfid[2], random_id(8'h04), random_id(8'h21), 40, 1'b0, 1, 0), e);
      wait_cycles(30);
    end
    wait_cycles(60);
    reg_check(12'(REG_COUNT + 4 * 2), 32'd3);

    // release in the cycle of the admission: the count before it is at the quota
    note("release in the cycle of an admission");
    send_single(0, make_frame(1'b1, fabric_vfid[2], random_id(8'h04), random_id(8'h21), 40, 1'b0, 1, 0), e);
    void'(release_due.pop_front());
    void'(release_fabric.pop_front());
    manual_release_cycle.push_back(e.sof + LOOKUP_LATENCY - 3);
    manual_release_fabric.push_back(5'd2);
    wait_cycles(60);
    reg_check(12'(REG_COUNT + 4 * 2), 32'd2);

    // refill, then a release one cycle ahead of the admission
    note("release one cycle before an admission");
    send_single(0, make_frame(1'b1, fabric_vfid[2], random_id(8'h04), random_id(8'h21), 40, 1'b0, 1, 0), e);
    wait_cycles(60);
    send_single(0, make_frame(1'b1, fabric_vfid[2], random_id(8'h05), random_id(8'h21), 40, 1'b0, 1, 0), e);
    void'(release_due.pop_front());
    void'(release_fabric.pop_front());
    manual_release_cycle.push_back(e.sof + LOOKUP_LATENCY - 4);
    manual_release_fabric.push_back(5'd2);
    wait_cycles(60);
    reg_check(12'(REG_COUNT + 4 * 2), 32'd3);

    // releases at count zero and of a fabric beyond FABRICS
    note("release at count zero");
    manual_release_cycle.push_back(int'(cycle) + 2);
    manual_release_fabric.push_back(5'd3);
    wait_cycles(20);
    check_err();
    reg_check(12'(REG_COUNT + 4 * 3), 32'd0);
    reg_write(REG_ERR, 32'd1);
    check_err();
    manual_release_cycle.push_back(int'(cycle) + 2);
    manual_release_fabric.push_back(5'd20);
    wait_cycles(20);
    check_err();
    reg_write(REG_ERR, 32'd1);
    check_err();

    // release at count zero in the cycle of an admission of that fabric
    note("release at count zero in the cycle of an admission");
    send_single(1, make_frame(1'b1, fabric_vfid[3], random_id(8'h04), random_id(8'h21), 40, 1'b0, 1, 0), e);
    manual_release_cycle.push_back(e.sof + LOOKUP_LATENCY - 3);
    manual_release_fabric.push_back(5'd3);
    wait_cycles(60);
    check_err();
    reg_check(12'(REG_COUNT + 4 * 3), 32'd1);
    reg_write(REG_ERR, 32'd1);

    // grant with nothing outstanding, then a real request held back
    note("grant with nothing outstanding");
    manual_grant_cycle.push_back(int'(cycle) + 2);
    manual_grant_port.push_back(2);
    wait_cycles(20);
    check_err();
    grant_hold[2] = 1'b1;
    due = tx_started[2];
    send_single(2, flow_frame(2, 40, 0, 1'b0, 1, 0), e);
    wait_cycles(100);
    if (tx_started[2] != due) error("tx2 sent a frame on the ignored grant");
    grant_hold[2] = 1'b0;
    wait_cycles(60);
    reg_write(REG_ERR, 32'd2);
    check_err();

    // empty the fabric
    release_hold = 1'b0;
    drain();
    check_counts();

    // back-to-back admissions of one fabric from four ports
    note("four ports, one fabric, room for two");
    reg_write(12'(REG_QUOTA + 4 * 2), 32'd2);
    release_hold = 1'b1;
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < PORTS; p++)
        driver_queue[p].push_back(make_frame(1'b1, fabric_vfid[2], random_id(8'h04), random_id(8'h21), 40, 1'b0, 0,
                                          BURST_TAG + round));
      wait_cycles(80);
      if (burst_edges[round].size() != 2) error($sformatf("%0d of four frames admitted with room for two", burst_edges[round].size()));
      reg_write(12'(REG_QUOTA + 4 * 2), 32'd4);
    end
    release_hold = 1'b0;
    drain();
    check_counts();

    // quota writes while admissions and releases move the count
    note("quota writes while the count moves");
    release_latency = 6;
    release_jitter = 12;
    reg_write(12'(REG_QUOTA + 4 * 5), 32'd40);
    for (int p = 0; p < PORTS; p++) begin
      traffic_kind[p] = 0;
      traffic_tag_percent[p] = 0;
      traffic_min_percent[p] = 70;
      traffic_long_percent[p] = 0;
      traffic_gap[p] = 1;
    end
    port_fabric = '{5, 5, 5, 5};
    for (int p = 0; p < PORTS; p++) reg_write(12'(REG_PORT_CFG + 4 * p), {8'd0, port_hopct[p], 4'd0, fabric_vfid[5]});
    for (int p = 0; p < PORTS; p++) traffic_left[p] = 60;
    wait_cycles(100);
    reg_write(12'(REG_QUOTA + 4 * 5), 32'd20);
    wait_cycles(50);
    reg_write(12'(REG_QUOTA + 4 * 5), 32'd30);
    drain();
    check_counts();

    // the new quota holds once releases stop
    release_hold = 1'b1;
    reg_write(12'(REG_QUOTA + 4 * 5), 32'd5);
    for (int k = 0; k < 8; k++) driver_queue[0].push_back(flow_frame(0, 40, 0, 1'b0, 12, 0));
    wait_drivers();
    wait_cycles(80);
    reg_check(12'(REG_COUNT + 4 * 5), 32'd5);
    release_hold = 1'b0;
    drain();
    check_counts();
    check_counters();
    check_err();
    finish_test();
  endtask

  // lookups that run beside table and map writes
  task automatic tables_traffic_ops();
    zone_op_t  ops [$];
    bit [63:0] word;
    bit [31:0] value;
    int        start;
    int        took;

    // domain words of an idle fabric, read back
    note("domain writes and reads during traffic");
    for (int k = 0; k < 6; k++) table_write(1'b0, 7 * 64 + k, random_route_word());
    for (int k = 0; k < 6; k++) table_read_check(1'b0, 7 * 64 + k);
    table_write(1'b0, 0 * 64 + 1, cfg.domain_word[0 * 64 + 1]);
    table_read_check(1'b0, 3 * 64 + 1);

    // zoning: unrelated keys, then every live pair moved to another way
    note("zoning inserts and moves during traffic");
    for (int k = 0; k < 10; k++) zone_insert(5'd6, random_id(8'h30), random_id(8'h31));
    for (int f = 5; f <= 11; f += 6) begin
      foreach (zone_pairs[f][k]) begin
        ops.delete();
        if (planner.relocate(zone_key(5'(f), zone_pairs[f][k][47:24], zone_pairs[f][k][23:0]), ops)) zone_apply(ops);
      end
    end
    for (int k = 0; k < 8; k++) table_read_check(1'b1, planner.find(zone_key(5'd5, zone_pairs[5][k % 6][47:24],
                                                                              zone_pairs[5][k % 6][23:0])));

    // VF_ID map: fabric 2's VF_ID falls through to fabric 9 and back
    note("VF_ID map writes during lookups");
    reg_write(12'(REG_VFMAP + 4 * 2), {19'd0, 1'b0, fabric_vfid[2]});
    wait_cycles(300);
    reg_write(12'(REG_VFMAP + 4 * 2), {19'd0, 1'b1, fabric_vfid[2]});
    reg_write(12'(REG_VFMAP + 4 * 13), {19'd0, 1'b1, 12'hABC});
    wait_cycles(100);
    reg_write(12'(REG_VFMAP + 4 * 13), {19'd0, 1'b1, fabric_vfid[13]});

    // a domain index beyond the macros is refused
    note("domain index beyond FABRICS/4");
    table_write(1'b0, 11'h400, 64'h8123_8456_8789_8ABC);
    table_read_check(1'b0, 0);
    begin
      apb_op_t rops [$];
      bit [63:0] data;
      table_read_ops(1'b0, 11'h5C3, rops);
      run_ops(rops, data);
      if (data != cfg.tbl_rdata) error($sformatf("refused read changed TBL_RDATA to %016h", data));
    end
  endtask

  task automatic run_tables();
    int idle_cmd;
    int first_entry;
    int first_cycle;
    startup();
    setup_fabrics(1'b1);
    set_routes(9, 1, random_route_word());
    idle_cmd = command_cycles;
    for (int p = 0; p < PORTS; p++) grant_latency[p] = 2;
    release_latency = 8;
    release_jitter = 8;
    traffic_all(1000000, 0, 50, 60, 0, 1);
    tables_traffic_ops();

    // one- and two-beat frames back to back fill every lookup slot; the table access must still get through
    note("saturated lookups with a table write");
    for (int p = 0; p < PORTS; p++) begin
      traffic_kind[p] = 2;
      traffic_left[p] = 1000000;
    end
    wait_cycles(100);
    first_entry = total_entries();
    first_cycle = int'(cycle);
    for (int k = 0; k < 3; k++) begin
      table_write(1'b0, 7 * 64 + 9 + k, random_route_word());
      note($sformatf("TBL_CMD took %0d cycles with lookups saturated, %0d on an idle slice", command_cycles, idle_cmd));
      if (command_cycles > idle_cmd + 24)
        error($sformatf("TBL_CMD took %0d cycles beside saturated lookups, %0d when idle", command_cycles, idle_cmd));
      table_read_check(1'b0, 7 * 64 + 9 + k);
      table_write(1'b1, 11'h7F0 + k, zone_entry(zone_key(5'd7, 24'h123456 + 24'(k), 24'h654321)));
      table_read_check(1'b1, 11'h7F0 + k);
    end
    note($sformatf("%0d header requests in %0d cycles while saturated", total_entries() - first_entry,
                   int'(cycle) - first_cycle));
    for (int p = 0; p < PORTS; p++) traffic_left[p] = 0;
    drain();

    // register access rules
    note("register masks and unlisted addresses");
    reg_write(REG_TBL_ADDR, 32'hFFFF_FFFF);
    reg_check_model(REG_TBL_ADDR);
    reg_write(REG_TBL_WDATA_LO, 32'hDEAD_BEEF);
    reg_write(REG_TBL_WDATA_HI, 32'h0123_4567);
    reg_check_model(REG_TBL_WDATA_LO);
    reg_check_model(REG_TBL_WDATA_HI);
    reg_write(REG_SVC_PORTS, 32'hFFFF_FFFF);
    reg_check_model(REG_SVC_PORTS);
    reg_write(REG_ZONE_EN, 32'hFFFF_FFFF);
    reg_check_model(REG_ZONE_EN);
    reg_write(12'(REG_PORT_CFG + 8), 32'hFFFF_FFFF);
    reg_check_model(12'(REG_PORT_CFG + 8));
    reg_write(12'(REG_VFMAP + 4 * 12), 32'hFFFF_FFFF);
    reg_check_model(12'(REG_VFMAP + 4 * 12));
    reg_write(12'(REG_QUOTA + 4 * 12), 32'hFFFF_FFFF);
    reg_check_model(12'(REG_QUOTA + 4 * 12));
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'h0);
    reg_write(12'(REG_COUNT + 4 * 0), 32'hFFFF);
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_STATUS, 32'((FABRICS << 8) | 1));
    begin
      bit [11:0] unlisted [12] = '{12'h00C, 12'h018, 12'h01C, 12'h030, 12'h058, 12'h0FC, 12'h140, 12'h240, 12'h2C0,
                                   12'h318, 12'h3FC, 12'hFFC};
      foreach (unlisted[k]) begin
        reg_write(unlisted[k], 32'hFFFF_FFFF);
        reg_check(unlisted[k], 32'd0);
      end
    end
    check_counts();
    reg_check(12'(REG_COUNT + 4 * 0), 32'd0);
    reg_write(REG_ZONE_EN, (32'd1 << 5) | (32'd1 << 11));
    reg_write(REG_SVC_PORTS, 32'b0101);
    reg_write(12'(REG_PORT_CFG + 8), {8'd0, port_hopct[2], 4'd0, fabric_vfid[port_fabric[2]]});
    traffic_all(40, 0, 50, 50, 0, 1);
    drain();
    check_counters();
    check_counts();
    finish_test();
  endtask

  task automatic run_core_reset();
    bit [31:0] read_data;
    bit        err;
    bit        aborted;
    int        refused;
    int        performed;
    int        partial;
    int        ungranted;
    int        granted;
    startup();
    setup_fabrics(1'b0);
    grant_latency = '{60, 2, 20, 2};
    release_latency = 80;

    // leave port 3's FIFO pointers at 37 words, then keep its read side idle
    note("port 3 traffic before the reset");
    driver_queue[3].push_back(flow_frame(3, 96, 0, 1'b0, 1, 0));
    driver_queue[3].push_back(flow_frame(3, 96, 0, 1'b0, 1, 0));
    driver_queue[3].push_back(flow_frame(3, 104, 0, 1'b0, 1, 0));
    drain();

    // short frames with late grants on port 0, long frames on ports 1 and 2
    for (int p = 0; p < 3; p++) begin
      traffic_kind[p] = 0;
      traffic_tag_percent[p] = 50;
      traffic_min_percent[p] = (p == 0) ? 70 : 20;
      traffic_long_percent[p] = (p == 0) ? 0 : 60;
      traffic_gap[p] = 1;
      traffic_left[p] = 1000000;
    end
    wait_cycles(600);
    for (int k = 0; k < 4000; k++) begin
      partial = 0;
      ungranted = 0;
      granted = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (tx_words[p].size() > 0) partial++;
        ungranted += bm_ungranted[p].size();
        granted += bm_granted[p].size();
      end
      if (partial > 0 && ungranted > 0 && granted > 0 && release_due.size() > 0 && rx_in_frame[1]) break;
      @(negedge clk);
    end
    for (int p = 0; p < PORTS; p++) begin
      traffic_left[p] = 0;
      driver_queue[p].delete();
      driver_next[p] = null;
      driver_hold[p] = 1'b1;
    end
    note($sformatf("core reset with %0d partial tx frames, %0d ungranted requests, %0d granted frames, %0d releases due",
                   partial, ungranted, granted, release_due.size()));
    if (partial == 0 || ungranted == 0 || granted == 0 || release_due.size() == 0)
      error("reset point does not have partial frames, ungranted requests, grants and releases outstanding");

    // hold rst_n low for 20 ns in mid-traffic; the MAC keeps its beat
    #(0.3);
    rst_n = 1'b0;
    #(20.0);
    rst_n = 1'b1;
    for (int p = 0; p < PORTS; p++) driver_hold[p] = 1'b0;
    for (int p = 0; p < PORTS; p++) if (driver_frame[p] == null) driver_hold[p] = 1'b1;

    // table write in the first APB cycle after the reset, and while the clear runs
    note("table writes during the clear");
    apb_xfer(1'b1, REG_TBL_CMD, 32'd1, read_data, err, aborted);
    if (!err) error("TBL_CMD in the first cycle after the core reset was not refused");
    refused = 0;
    performed = 0;
    while (reset_active) begin
      apb_xfer(1'b1, REG_TBL_ADDR, {19'd0, 1'b1, 1'b0, 11'h123}, read_data, err, aborted);
      if (!err) cfg.write(REG_TBL_ADDR, {19'd0, 1'b1, 1'b0, 11'h123});
      apb_xfer(1'b1, REG_TBL_WDATA_LO, 32'hA5A5_0001, read_data, err, aborted);
      if (!err) cfg.write(REG_TBL_WDATA_LO, 32'hA5A5_0001);
      if (!reset_active) break;
      apb_xfer(1'b1, REG_TBL_CMD, 32'd1, read_data, err, aborted);
      if (!err && reset_active) error("TBL_CMD accepted before the table clear ended");
      if (!err) performed++;
      else if (cfg.tbl_addr == 13'h1123 && cfg.tbl_wdata[31:0] == 32'hA5A5_0001) refused++;
    end
    note($sformatf("%0d table writes refused during the clear after their registers were written", refused));
    if (refused == 0) error("no table write reached the core during the clear");

    // every register back at its reset value
    note("register values after the reset");
    for (int p = 0; p < PORTS; p++) driver_hold[p] = 1'b1;
    wait_cycles(20);
    check_all_registers();
    if (performed > 0) cfg.zone_word[11'h123] = {32'd0, 32'hA5A5_0001};
    table_read_check(1'b1, 11'h123);
    table_write(1'b1, 11'h155, 64'h8000_0000_5A5A_0002);
    table_read_check(1'b1, 11'h155);
    table_read_check(1'b1, 11'h123);

    // resume: port 3's FIFO must start from an empty state
    note("traffic after the reset");
    planner.clear();
    port_fabric = '{0, 3, 5, 8};
    setup_fabrics(1'b0);
    grant_latency = '{2, 2, 2, 2};
    release_latency = 8;
    for (int p = 0; p < PORTS; p++) driver_hold[p] = 1'b0;
    traffic_all(60, 0, 50, 50, 5, 1);
    drain();
    check_counters();
    check_counts();
    check_err();

    // pulse rst_n across a single clk edge with the slice idle and the clear done;
    // the buffer manager registers bm_up, so it sends a grant and a release in each
    // of the two cycles after bm_up falls, which set no error bit
    note("core reset caught by one clk edge, with grants and releases after bm_up falls");
    one_edge_reset = 1'b1;
    bm_late_cycles = 2;
    bm_late_sent = 0;
    @(negedge clk);
    #(0.3 * clk_period);
    rst_n = 1'b0;
    #(0.4 * clk_period);
    rst_n = 1'b1;
    wait_core_up();
    one_edge_reset = 1'b0;
    bm_late_cycles = 0;
    if (bm_late_sent != 2) error($sformatf("%0d late grants and releases sent, expected 2", bm_late_sent));
    wait_cycles(4);
    check_all_registers();
    finish_test();
  endtask

  task automatic run_apb_reset();
    real       pulse [3] = '{2.0, 15.0, 40.0};
    real       offset [3] = '{12.0, 31.0, 58.0};
    int        answered [2] = '{0, 0};
    bit [31:0] read_data;
    bit [31:0] value;
    bit        err;
    bit        aborted;
    bit        first_err;
    int        tries;
    int        idle_waits;
    startup();

    for (int n = 0; n < 9; n++) begin
      int i;
      i = n / 3;

      // core reset pulse while a write is in flight
      note($sformatf("core reset pulse of %0.0f ns, %0.0f ns into an APB write", pulse[i], offset[n % 3]));
      reg_write(REG_ZONE_EN, 32'h0000_00F0);
      fork
        apb_xfer(1'b1, 12'(REG_QUOTA + 4 * 3), 32'h155 + 32'(i), read_data, err, aborted);
        begin
          #(offset[n % 3]);
          rst_n = 1'b0;
          #(pulse[i]);
          rst_n = 1'b1;
        end
      join
      if (aborted) error("APB write aborted by a core reset");
      wait (rst_n === 1'b1);

      // access in the first APB cycle after rst_n rises
      apb_xfer(1'b0, REG_ID, 32'd0, read_data, first_err, aborted);
      if (first_err && read_data != 32'd0) error($sformatf("refused read returned prdata %08h", read_data));
      if (!first_err && read_data != ID_VALUE) error($sformatf("ID read %08h after the reset", read_data));
      tries = 0;
      do begin
        apb_xfer(1'b0, REG_STATUS, 32'd0, read_data, first_err, aborted);
        tries++;
        if (tries > 200) fail_now("STATUS never read without pslverr after the reset");
      end while (first_err || !read_data[0]);
      wait_core_up();
      reg_read(12'(REG_QUOTA + 4 * 3), value);
      note($sformatf("write answered pslverr %0d, QUOTA 3 reads %03h", err, value));
      answered[err]++;
      if (err && value != 32'd0) error("a write answered with pslverr was performed after the core reset");
      if (!err && value != 32'd0 && value != 32'h155 + 32'(i)) error($sformatf("QUOTA 3 reads %03h", value));
      if (value != 32'd0) cfg.write(12'(REG_QUOTA + 4 * 3), value);
      check_all_registers();

      // the first transfer after the flag clears behaves normally
      reg_write(REG_SVC_PORTS, 32'h3);
      reg_check(REG_SVC_PORTS, 32'h3);

      if (n % 3 != 2) continue;

      // pulse while the bus is idle, then an access in the first APB cycle after it
      note($sformatf("core reset pulse of %0.0f ns with the bus idle", pulse[i]));
      @(negedge pclk);
      #(1.7);
      rst_n = 1'b0;
      #(pulse[i]);
      rst_n = 1'b1;
      apb_xfer(1'b1, REG_SVC_PORTS, 32'h5, read_data, err, aborted);
      wait_core_up();
      reg_read(REG_SVC_PORTS, value);
      if (err && value != 32'd0) error("write in the first cycle after the reset answered pslverr but was performed");
      if (!err && value != 32'd5 && value != 32'd0) error($sformatf("SVC_PORTS reads %0h", value));
      if (value != 32'd0) cfg.write(REG_SVC_PORTS, value);
      check_all_registers();
    end

    note($sformatf("writes across a core reset: %0d answered without pslverr, %0d with", answered[0], answered[1]));

    // APB reset alone, in mid-transfer, with traffic running
    note("presetn alone during a transfer with traffic");
    setup_fabrics(1'b0);
    for (int p = 0; p < PORTS; p++) grant_latency[p] = 2;
    traffic_all(50, 0, 50, 50, 5, 1);
    wait_cycles(300);
    fork
      apb_xfer(1'b1, 12'(REG_QUOTA + 4 * 12), 32'h3F, read_data, err, aborted);
      begin
        #(14.0);
        presetn = 1'b0;
        #(35.0);
        presetn = 1'b1;
      end
    join
    if (!aborted) note("transfer completed before presetn fell");
    apb_xfer(1'b0, REG_ID, 32'd0, read_data, err, aborted);
    if (err || aborted || read_data != ID_VALUE)
      error($sformatf("ID read in the first cycle after presetn: %08h pslverr %0d", read_data, err));
    reg_read(12'(REG_QUOTA + 4 * 12), value);
    if (value != 32'd0 && value != 32'h3F) error($sformatf("QUOTA 12 reads %03h", value));
    if (value != 32'd0) cfg.write(12'(REG_QUOTA + 4 * 12), value);
    reg_write(REG_SVC_PORTS, 32'hA);
    reg_check(REG_SVC_PORTS, 32'hA);
    for (int f = 0; f < FABRICS; f++) begin
      reg_check_model(12'(REG_VFMAP + 4 * f));
      reg_check_model(12'(REG_QUOTA + 4 * f));
    end
    for (int n = 0; n < PORTS; n++) reg_check_model(12'(REG_PORT_CFG + 4 * n));
    drain();
    check_counters();
    check_counts();

    // Move address and data in the wait states of a write that the hold-off keeps
    // waiting. A pclk of 2.5 ns lets the first write after the reset wait many cycles
    // for the core, which must perform it as the bus stood when the request rose.
    // Sign-off simulates its mutants without the RTL assertions, so a reload of the
    // held command shows there only through this check.
    note("write held by the hold-off, with address and data moving in its wait states");
    pclk_period = 2.5;
    wait_cycles(40);
    reg_write(REG_SVC_PORTS, 32'h6);
    idle_waits = wait_states;
    rst_n = 1'b0;
    #(20.0);
    rst_n = 1'b1;
    tries = 0;
    do begin
      apb_call(KIND_UNSTABLE, 1'b1, 12'(REG_QUOTA + 4 * 5), 32'h2A5, read_data, err, aborted,
               12'(REG_QUOTA + 4 * 9), 32'h15A);
      tries++;
      if (tries > 100) fail_now("no write was taken after the core reset");
    end while (err);
    note($sformatf("write taken after %0d refusals with %0d wait states, %0d on an idle core", tries - 1,
                   wait_states, idle_waits));
    if (wait_states < idle_waits + 4) error("the write was not held by the hold-off, so the moving bus was not tested");
    wait_core_up();
    cfg.write(12'(REG_QUOTA + 4 * 5), 32'h2A5);
    check_all_registers();
    finish_test();
  endtask

  task automatic run_zone_fill();
    bit [52:0] keys [$];
    bit [52:0] absent [$];
    bit [52:0] key;
    zone_op_t  ops [$];
    int        zoned [4] = '{0, 3, 5, 8};
    int        failures;
    int        f;
    int        port;
    mac_frame  frame;
    startup();
    setup_fabrics(1'b0);
    for (int p = 0; p < PORTS; p++) grant_latency[p] = 1;
    release_latency = 4;
    reg_write(REG_ZONE_EN, (32'd1 << 0) | (32'd1 << 3) | (32'd1 << 5) | (32'd1 << 8));
    planner.clear();

    // fill by cuckoo insertion
    note("filling the zoning table");
    failures = 0;
    while (planner.entries < 1850) begin
      f = zoned[rng.below(4)];
      key = zone_key(5'(f), random_id(8'(rng.range(1, 200))), random_id(8'(rng.range(4, 7))));
      if (planner.find(key) >= 0) continue;
      ops.delete();
      if (!planner.insert(key, ops)) begin
        failures++;
        continue;
      end
      zone_apply(ops);
      keys.push_back(key);
      if (planner.entries % 256 == 0) note($sformatf("%0d entries, %0d moves, %0d APB writes", planner.entries,
                                                     planner.moves, apb_writes));
    end
    note($sformatf("%0d entries (%0d%%), %0d moves, %0d failed inserts, %0d APB writes", planner.entries,
                   planner.entries * 100 / ZONE_WORDS, planner.moves, failures, apb_writes));
    if (planner.entries < 1844) error("zoning table below 90%");
    for (int k = 0; k < 40; k++) table_read_check(1'b1, rng.below(ZONE_WORDS));
    while (absent.size() < 64) begin
      f = zoned[rng.below(4)];
      key = zone_key(5'(f), random_id(8'(rng.range(1, 200))), random_id(8'(rng.range(4, 7))));
      if (planner.find(key) < 0) absent.push_back(key);
    end

    // look up every entry and the absent pairs
    note("looking up every entry");
    foreach (keys[k]) begin
      port = k % 4;
      driver_queue[port].push_back(make_frame(1'b1, fabric_vfid[keys[k][52:48]], keys[k][23:0], keys[k][47:24],
                                           (k % 5 == 0) ? 64 : MIN_FRAME_BYTES, 1'b0, 1, 0));
      if (k % 29 == 0) begin
        key = absent[(k / 29) % 64];
        driver_queue[port].push_back(make_frame(1'b1, fabric_vfid[key[52:48]], key[23:0], key[47:24], MIN_FRAME_BYTES,
                                             1'b0, 1, 0));
      end
    end
    drain(100000);
    check_counters();
    check_counts();
    finish_test();
  endtask

  task automatic run_late_grant();
    int first_sof;
    int taken;
    startup();
    setup_fabrics(1'b0);
    grant_latency = '{200, 2, 2, 2};
    release_latency = 6;
    for (int p = 0; p < PORTS; p++) tx_mode[p] = 1;
    for (int p = 0; p < PORTS; p++) begin
      traffic_kind[p] = 0;
      traffic_gap[p] = (p == 0) ? 0 : 1;
      traffic_long_percent[p] = 0;
      traffic_tag_percent[p] = (p == 0) ? 0 : 50;
      traffic_min_percent[p] = (p == 0) ? 100 : 60;
      traffic_left[p] = (p == 0) ? 70 : 120;
    end
    measure_on = 1'b1;
    wait_drivers();
    measure_on = 1'b0;
    drain();
    note($sformatf("port 0: %0d stall cycles, at most %0d decisions outstanding", stall_cycles[0], decisions_max[0]));
    if (stall_cycles[0] == 0) error("rx0_tready never held back frames behind the late grants");
    for (int p = 0; p < PORTS; p++) begin
      if (decisions_max[p] > DQ_DEPTH + 1)
        error($sformatf("port %0d accepted %0d frames ahead of its egress, queue depth %0d", p, decisions_max[p], DQ_DEPTH));
    end

    // Fill the decision queue with three-word frames behind held grants. The FIFO stays below
    // 50 words, so the frame that fills the queue must still be taken to its last beat.
    note("decision queue full with room in the FIFO");
    grant_hold[0] = 1'b1;
    grant_latency[0] = 2;
    first_sof = sof_count[0];
    for (int k = 0; k < DQ_DEPTH + 4; k++) driver_queue[0].push_back(flow_frame(0, 24, 0, 1'b0, 1, 0));
    wait_cycles(300);
    taken = sof_count[0] - first_sof;
    note($sformatf("port 0 took %0d frames with its grants held", taken));
    if (taken > DQ_DEPTH) error($sformatf("rx0 took %0d frames with %0d decisions outstanding at most", taken, DQ_DEPTH));
    if (rx_in_frame[0]) error($sformatf("rx0_tready held low inside frame %0d with the FIFO below 50 words", taken));
    grant_hold[0] = 1'b0;
    drain();

    // Queue 14 forwarded frames of four beats behind held grants, then send three one-beat frames
    // back to back. Only two of them fit the 16 decisions, and the FIFO stays at 59 words or fewer.
    note("three one-beat frames behind 14 ungranted frames");
    grant_hold[0] = 1'b1;
    first_sof = sof_count[0];
    for (int k = 0; k < DQ_DEPTH - 2; k++) driver_queue[0].push_back(flow_frame(0, 32, 0, 1'b0, 0, 0));
    wait_cycles(150);
    taken = sof_count[0] - first_sof;
    if (taken != DQ_DEPTH - 2) error($sformatf("rx0 took %0d of %0d four-beat frames with room for them", taken, DQ_DEPTH - 2));
    for (int k = 0; k < 3; k++) begin
      bit [23:0] did;
      bit [23:0] sid;
      flow_ids(port_fabric[0], did, sid);
      driver_queue[0].push_back(make_frame(1'b0, 12'd0, did, sid, 8, 1'b0, 0, 0));
    end
    wait_cycles(150);
    taken = sof_count[0] - first_sof;
    note($sformatf("port 0 took %0d frames, at most %0d decisions outstanding", taken, decisions_max[0]));
    if (taken > DQ_DEPTH) error($sformatf("rx0 took %0d frames for %0d decision entries", taken, DQ_DEPTH));
    grant_hold[0] = 1'b0;
    drain();
    check_counters();
    check_counts();
    finish_test();
  endtask

  task automatic run_crc();
    startup();
    setup_fabrics(1'b0);
    for (int p = 0; p < PORTS; p++) grant_latency[p] = 1;

    // maximum frames with and without a bad CRC
    driver_queue[0].push_back(flow_frame(0, MAX_FRAME_BYTES - 8, 100, 1'b1, 1, 0));
    driver_queue[1].push_back(flow_frame(1, MAX_FRAME_BYTES - 8, 100, 1'b0, 1, 0));
    driver_queue[2].push_back(flow_frame(2, MAX_FRAME_BYTES - 8, 0, 1'b1, 1, 0));
    driver_queue[3].push_back(flow_frame(3, MAX_FRAME_BYTES - 8, 0, 1'b0, 1, 0));
    for (int p = 0; p < PORTS; p++) begin
      // minimum frames, bad and good
      driver_queue[p].push_back(flow_frame(p, MIN_FRAME_BYTES, 0, 1'b1, 1, 0));
      driver_queue[p].push_back(flow_frame(p, MIN_FRAME_BYTES, 100, 1'b1, 1, 0));
      driver_queue[p].push_back(flow_frame(p, MIN_FRAME_BYTES, 0, 1'b0, 1, 0));
      driver_queue[p].push_back(flow_frame(p, MIN_FRAME_BYTES, 100, 1'b0, 1, 0));
      // short frames, one also with a bad CRC
      driver_queue[p].push_back(flow_frame(p, 24, 0, 1'b0, 1, 0));
      driver_queue[p].push_back(flow_frame(p, 24, 100, 1'b0, 1, 0));
      driver_queue[p].push_back(flow_frame(p, 20, 0, 1'b1, 1, 0));
      driver_queue[p].push_back(flow_frame(p, 16, 100, 1'b0, 1, 0));
      // bad CRC in a long frame behind them
      driver_queue[p].push_back(flow_frame(p, 4 * rng.range(100, 300), 50, 1'b1, 1, 0));
      driver_queue[p].push_back(flow_frame(p, MAX_FRAME_BYTES - 8, 100, p % 2 == 1, 1, 0));
    end
    drain();
    traffic_all(40, 0, 50, 40, 5, 1);
    for (int p = 0; p < PORTS; p++) traffic_bad_percent[p] = 25;
    drain();
    check_counters();
    check_counts();
    finish_test();
  endtask

  task automatic run_short_frames();
    int idle_cmd;
    startup();
    setup_fabrics(1'b0);
    idle_cmd = command_cycles;
    for (int p = 0; p < PORTS; p++) grant_latency[p] = 2;
    traffic_kind[0] = 1;
    traffic_left[0] = 400;
    for (int p = 1; p < PORTS; p++) begin
      traffic_kind[p] = 0;
      traffic_min_percent[p] = 100;
      traffic_tag_percent[p] = 50;
      traffic_gap[p] = 1;
      traffic_left[p] = 200;
    end
    wait_cycles(60);
    for (int k = 0; k < 3; k++) begin
      table_write(1'b0, 7 * 64 + 20 + k, random_route_word());
      note($sformatf("TBL_CMD beside short frames took %0d cycles, %0d on an idle slice", command_cycles, idle_cmd));
      if (command_cycles > idle_cmd + 24) error($sformatf("TBL_CMD took %0d cycles beside short frames", command_cycles));
      table_read_check(1'b0, 7 * 64 + 20 + k);
      table_write(1'b1, 11'h3E0 + k, zone_entry(zone_key(5'd7, 24'h0A0B0C + 24'(k), 24'h0C0B0A)));
      if (command_cycles > idle_cmd + 24) error($sformatf("zoning TBL_CMD took %0d cycles beside short frames", command_cycles));
      table_read_check(1'b1, 11'h3E0 + k);
    end
    drain();

    // Start one-beat untagged frames back to back on all four ports from an idle slice. Each port
    // then fills its slot, pending register and carry register, so a lost header shows as a
    // decision paired with the wrong frame.
    note("back-to-back one-beat frames on all ports");
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 40; k++) begin
        bit [23:0] did;
        bit [23:0] sid;
        flow_ids(port_fabric[p], did, sid);
        driver_queue[p].push_back(make_frame(1'b0, 12'd0, did, sid, 8, 1'b0, 0, 0));
      end
    end
    for (int p = 0; p < PORTS; p++) stall_cycles[p] = 0;
    measure_on = 1'b1;
    wait_drivers();
    measure_on = 1'b0;
    for (int p = 0; p < PORTS; p++) note($sformatf("port %0d: 40 frames with %0d stall cycles", p, stall_cycles[p]));
    drain();
    check_counters();
    check_counts();
    finish_test();
  endtask

  // main

  initial begin
    real limit_ns;
    if (!zone_masks_match()) fail_now("zoning mask constants differ from their generator");
    begin
      byte unsigned probe [$] = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
      if (crc32(probe, 9) != 32'hCBF4_3926) fail_now("CRC-32 check value differs");
    end
    limit_ns = (test_name == "zone_fill") ? 1500000.0 : 400000.0;
    fork
      begin
        #(limit_ns);
        report_state();
        fail_now($sformatf("watchdog after %0.0f ns in run %s", limit_ns, test_name));
      end
    join_none
    note($sformatf("run %s, clk %0.3f ns, pclk %0.2f ns", test_name, clk_period, pclk_period));
    case (test_name)
      "workload": run_workload();
      "burst": run_burst();
      "latency": run_latency();
      "discards": run_discards();
      "quota": run_quota();
      "tables": run_tables();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "zone_fill": run_zone_fill();
      "late_grant": run_late_grant();
      "crc": run_crc();
      "short_frames": run_short_frames();
      default: fail_now($sformatf("unknown run %s", test_name));
    endcase
  end

endmodule
