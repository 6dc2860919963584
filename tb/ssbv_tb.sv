// Self-checking top-level testbench of the SSB verifier
module ssbv_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ssbv_model_pkg::*;

`ifdef SSBV_TB_LANES3
  localparam int LANES_EXPECTED = 3;
`else
  localparam int LANES_EXPECTED = 9;
`endif

  // register map
  localparam logic [15:0] ID = 16'h000;
  localparam logic [15:0] CTRL = 16'h004;
  localparam logic [15:0] CMD = 16'h008;
  localparam logic [15:0] STATUS = 16'h00C;
  localparam logic [15:0] IRQ_STATUS = 16'h010;
  localparam logic [15:0] IRQ_ENABLE = 16'h014;
  localparam logic [15:0] THRESHOLD = 16'h018;
  localparam logic [15:0] SPAN = 16'h01C;
  localparam logic [15:0] SWEEP_PERIOD = 16'h020;
  localparam logic [15:0] SWEEP_GUARD = 16'h024;
  localparam logic [15:0] BEAM_MASK = 16'h028;
  localparam logic [15:0] BIN_FREQ0 = 16'h030;
  localparam logic [15:0] BANK_ADDR = 16'h050;
  localparam logic [15:0] BANK_DATA = 16'h054;
  localparam logic [15:0] SNAP_SWEEPS = 16'h100;
  localparam logic [15:0] SNAP_WINDOWS = 16'h104;
  localparam logic [15:0] SNAP_CORRELATIONS = 16'h108;
  localparam logic [15:0] SNAP_MISSING = 16'h10C;
  localparam logic [15:0] SNAP_DROPS = 16'h110;
  localparam logic [15:0] SNAP_OVERRUNS = 16'h114;
  localparam logic [15:0] SNAP_RECORDS = 16'h118;
  localparam logic [15:0] SNAP_BEAM0 = 16'h140;
  localparam logic [15:0] SNAP_CELL0 = 16'h160;

  localparam logic [31:0] CMD_SWEEP_CLOSE = 32'h1;
  localparam logic [31:0] CMD_STATS_CLEAR = 32'h2;
  localparam logic [31:0] CMD_REALIGN = 32'h4;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int CANCELLED = -1;

  localparam longint FWD_CYCLES = 3;
  localparam longint PSS_BUDGET = 80;
  localparam longint DECODE_BUDGET = 30000;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic probe = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  real period_ns = 7.692;
  longint cycle = 0;
  longint cfg_cycle = 0;

  // ports
  logic        obs_tvalid = 1'b0;
  logic [31:0] obs_tdata = '0;
  logic        fwd_tvalid;
  logic [31:0] fwd_tdata;
  logic        pss_tvalid;
  logic [31:0] pss_tdata;
  logic        rpt_tvalid;
  logic [63:0] rpt_tdata;
  logic [15:0] cfg_awaddr;
  logic        cfg_awvalid;
  logic        cfg_awready;
  logic [31:0] cfg_wdata;
  logic [3:0]  cfg_wstrb;
  logic        cfg_wvalid;
  logic        cfg_wready;
  logic [1:0]  cfg_bresp;
  logic        cfg_bvalid;
  logic        cfg_bready;
  logic [15:0] cfg_araddr;
  logic        cfg_arvalid;
  logic        cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        cfg_rvalid;
  logic        cfg_rready;
  logic        cfg_irq;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

`ifdef SSBV_TB_LANES3
  ssbv #(.LANES(3)) dut (
`else
  ssbv dut (
`endif
    .clk_core, .clk_cfg, .rst_core_n, .rst_cfg_n,
    .obs_tvalid, .obs_tdata,
    .fwd_tvalid, .fwd_tdata,
    .pss_tvalid, .pss_tdata,
    .rpt_tvalid, .rpt_tdata,
    .cfg_awaddr, .cfg_awvalid, .cfg_awready,
    .cfg_wdata, .cfg_wstrb, .cfg_wvalid, .cfg_wready,
    .cfg_bresp, .cfg_bvalid, .cfg_bready,
    .cfg_araddr, .cfg_arvalid, .cfg_arready,
    .cfg_rdata, .cfg_rresp, .cfg_rvalid, .cfg_rready,
    .cfg_irq,
    .scan_en, .scan_mode, .scan_in, .scan_out
  );

  ssbv_tb_axil_master master (
    .clk_core, .clk_cfg, .rst_cfg_n, .cycle,
    .awaddr(cfg_awaddr), .awvalid(cfg_awvalid), .awready(cfg_awready),
    .wdata(cfg_wdata), .wstrb(cfg_wstrb), .wvalid(cfg_wvalid), .wready(cfg_wready),
    .bresp(cfg_bresp), .bvalid(cfg_bvalid), .bready(cfg_bready),
    .araddr(cfg_araddr), .arvalid(cfg_arvalid), .arready(cfg_arready),
    .rdata(cfg_rdata), .rresp(cfg_rresp), .rvalid(cfg_rvalid), .rready(cfg_rready)
  );

  logic core_in_reset = 1'b1;
  logic cfg_in_reset = 1'b1;
  logic core_started = 1'b0;
  logic cfg_started = 1'b0;

  ssbv_tb_protocol protocol (
    .probe, .clk_cfg, .cycle,
    .core_in_reset, .cfg_in_reset, .core_started, .cfg_started,
    .fwd_tvalid, .pss_tvalid, .rpt_tvalid,
    .cfg_awvalid, .cfg_awready, .cfg_wvalid, .cfg_wready,
    .cfg_bresp, .cfg_bvalid, .cfg_bready,
    .cfg_arvalid, .cfg_arready, .cfg_rdata, .cfg_rresp, .cfg_rvalid, .cfg_rready,
    .cfg_irq
  );

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  int errors = 0;
  string first_error = "";
  string test_name = "workload";
  int seed = 1;
  longint max_cycles = 400000;

  function automatic void fail(string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= 40) $display("[%0d] ERROR %s", cycle, message);
    if (errors == 41) $display("[%0d] further errors are counted, not printed", cycle);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks and reset state
  // ---------------------------------------------------------------------------

  // clk_cfg toggles with every clk_core rising edge, so both rise together. The bench
  // drives at the falling edge of clk_core and samples at probe, a quarter period later.
  initial begin
    real half;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.692;
    half = period_ns / 2.0;
    forever begin
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      probe = 1'b0;
      #(half);
      clk_core = 1'b0;
      #(half / 2.0);
      probe = 1'b1;
      #(half / 2.0);
    end
  end

  // The flops of a domain are reset at edge e when its port was low at edge e - 2
  bit core_port_seen [16];
  bit cfg_port_seen [16];
  int cfg_edge_parity = 0;

  initial begin
    foreach (core_port_seen[i]) core_port_seen[i] = 1'b0;
    foreach (cfg_port_seen[i]) cfg_port_seen[i] = 1'b0;
  end

  function automatic bit core_reset_at(longint edge_index);
    if (edge_index < 3) return 1'b1;
    return !core_port_seen[(edge_index - 2) % 16];
  endfunction

  function automatic bit cfg_reset_at(longint edge_index);
    if (edge_index < 3) return 1'b1;
    return !cfg_port_seen[(edge_index - 2) % 16];
  endfunction

  // Both clocks change in one process, so clk_cfg is already high here on a shared edge
  always @(posedge clk_core) begin
    cycle++;
    core_port_seen[cycle % 16] = rst_core_n;
    core_in_reset = core_reset_at(cycle);
    if (core_in_reset && cycle >= 3) core_started = 1'b1;
    if (clk_cfg) begin
      cfg_cycle++;
      cfg_edge_parity = int'(cycle % 2);
      cfg_port_seen[cfg_cycle % 16] = rst_cfg_n;
      cfg_in_reset = cfg_reset_at(cfg_cycle);
      if (cfg_in_reset && cfg_cycle >= 3) cfg_started = 1'b1;
    end
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d clk_core cycles", test_name, max_cycles));
      finish_run();
    end
  end

  // whether edge e of clk_core is also an edge of clk_cfg
  function automatic bit shared_edge(longint edge_index);
    return int'(edge_index % 2) == cfg_edge_parity;
  endfunction

  // ---------------------------------------------------------------------------
  // Case data
  // ---------------------------------------------------------------------------

  typedef struct {
    longint index;
    int nid;
    int i_ssb;
    int n_hf;
    int lmax;
    logic [31:0] payload;
    real freq_hz;
    real snr_db;
    real evm_pct;
    int found;
    int evm_code;
  } ssb_truth_t;

  logic [31:0] samples[$];
  ssb_truth_t truth[$];

  function automatic bit skipped_line(string line);
    return line.len() == 0 || line[0] == "#" || line[0] == "/" || line[0] == "\n";
  endfunction

  // Hex words, one a line
  task automatic read_words(string path, output logic [31:0] words[$]);
    int fd;
    string line;
    logic [31:0] word;
    words.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      finish_run();
    end
    while ($fgets(line, fd) != 0) begin
      if (skipped_line(line)) continue;
      if ($sscanf(line, "%h", word) == 1) words.push_back(word);
      else fail({"unreadable line in ", path, ": ", line});
    end
    $fclose(fd);
  endtask

  task automatic load_case(string name);
    string path;
    int fd;
    string line;
    ssb_truth_t entry;

    read_words({"tests/cases/", name, "/samples.hex"}, samples);
    truth.delete();
    path = {"tests/cases/", name, "/truth.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      finish_run();
    end
    while ($fgets(line, fd) != 0) begin
      if (skipped_line(line)) continue;
      if ($sscanf(line, "%d %d %d %d %d %h %f %f %f", entry.index, entry.nid, entry.i_ssb, entry.n_hf,
                  entry.lmax, entry.payload, entry.freq_hz, entry.snr_db, entry.evm_pct) != 9) begin
        fail({"unreadable line in ", path, ": ", line});
        continue;
      end
      entry.found = 0;
      entry.evm_code = -1;
      truth.push_back(entry);
    end
    $fclose(fd);
    note($sformatf("case %s: %0d samples, %0d SSBs", name, samples.size(), truth.size()));
    if (samples.size() == 0 || truth.size() == 0) begin
      fail({"case ", name, " has no samples or no SSB"});
      finish_run();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Search model and sample stream
  // ---------------------------------------------------------------------------

  ssbv_search_model model = new(LANES_EXPECTED);
  ssbv_decode_model decoder = new();
  bit decoder_ready = 1'b0;
  int decoded_records = 0;
  int lanes = LANES_EXPECTED;

  typedef struct {
    longint cycle;
    logic [31:0] data;
  } forward_t;

  forward_t forward_queue[$];
  longint fwd_min = 0;
  longint fwd_max = 0;
  longint fwd_beats = 0;
  longint pss_max = 0;
  longint pss_beats = 0;
  longint pss_skipped = 0;
  longint decode_max = 0;

  // Filter input k since the last core reset: its cycle and its line in the case
  longint index_cycle[$];
  int index_line[$];
  longint previous_accept = 0;
  bit have_previous = 1'b0;
  longint bench_overruns = 0;
  longint samples_refused = 0;
  longint core_resets = 0;

  bit stream_on = 1'b0;
  int stream_position = 0;
  int stream_restart = -1;
  int countdown = 0;
  int gap_index = 0;
  int gap_override = 0;
  longint force_sample_at = -1;

  // DFE spacing: 17 cycles, every 16th 16
  function automatic int next_gap();
    int gap;
    if (gap_override > 0) begin
      gap = gap_override;
      gap_override = 0;
    end else begin
      gap = (gap_index == 15) ? 16 : 17;
      gap_index = (gap_index + 1) % 16;
    end
    return gap;
  endfunction

  function automatic void drive_sample(longint c, logic [31:0] data, int line);
    obs_tvalid = 1'b1;
    obs_tdata = data;
    if (core_reset_at(c + 1)) begin
      samples_refused++;
      return;
    end
    forward_queue.push_back('{c, data});
    model.push_obs(c, data);
    if (have_previous && c - previous_accept < 16) begin
      bench_overruns++;
    end else begin
      index_cycle.push_back(c);
      index_line.push_back(line);
    end
    have_previous = 1'b1;
    previous_accept = c;
  endfunction

  // The core is reset from the next edge on. Reports of the last 80 cycles may be lost and
  // move to the model's unknown queues, and the decode chain drops its triggers.
  function automatic void note_core_reset(longint c);
    core_resets++;
    model.core_reset(c);
    foreach (model.trig_q[i]) model.trig_unknown_q.push_back(model.trig_q[i]);
    model.trig_q.delete();
    index_cycle.delete();
    index_line.delete();
    have_previous = 1'b0;
    sweeps_closed = 0;
    live_records.delete();
  endfunction

  always @(negedge clk_core) begin
    longint c;
    c = cycle;
    if (core_reset_at(c + 1) && !core_reset_at(c)) note_core_reset(c);
    obs_tvalid = 1'b0;
    obs_tdata = $urandom;
    if (stream_on && stream_position >= samples.size() && stream_restart >= 0)
      stream_position = stream_restart;
    if (stream_on && stream_position < samples.size()) begin
      if (countdown == 0 || c == force_sample_at) begin
        drive_sample(c, samples[stream_position], stream_position);
        stream_position++;
        countdown = next_gap() - 1;
      end else begin
        countdown--;
      end
    end else if (c == force_sample_at) begin
      drive_sample(c, $urandom, -1);
    end
  end

  // forwarded samples
  // Outputs are judged once the core reset has acted, so a random start state is never read
  always @(posedge probe) if (core_started) begin
    longint e;
    e = cycle;
    for (int i = 0; i < forward_queue.size(); ) begin
      if (forward_queue[i].cycle + 1 <= e &&
          (core_reset_at(forward_queue[i].cycle + 2) || core_reset_at(forward_queue[i].cycle + 3)))
        forward_queue.delete(i);
      else
        i++;
    end
    if (fwd_tvalid === 1'b1) begin
      if (forward_queue.size() == 0 || forward_queue[0].cycle >= e) begin
        fail($sformatf("extra forwarded sample %h", fwd_tdata));
      end else begin
        longint latency;
        latency = e - forward_queue[0].cycle;
        if (fwd_beats == 0 || latency < fwd_min) fwd_min = latency;
        if (fwd_beats == 0 || latency > fwd_max) fwd_max = latency;
        fwd_beats++;
        if (latency != FWD_CYCLES)
          fail($sformatf("forwarded sample %h after %0d cycles, expected %0d", fwd_tdata, latency, FWD_CYCLES));
        if (fwd_tdata !== forward_queue[0].data)
          fail($sformatf("forwarded sample %h, expected %h (taken in cycle %0d)", fwd_tdata,
                         forward_queue[0].data, forward_queue[0].cycle));
        void'(forward_queue.pop_front());
      end
    end
    while (forward_queue.size() > 0 && forward_queue[0].cycle + FWD_CYCLES < e) begin
      fail($sformatf("sample %h taken in cycle %0d was not forwarded", forward_queue[0].data,
                     forward_queue[0].cycle));
      void'(forward_queue.pop_front());
    end
  end

  // ---------------------------------------------------------------------------
  // PSS reports against the model
  // ---------------------------------------------------------------------------

  longint pss_seen_window[$];
  longint pss_seen_cycle[$];

  function automatic void check_pss(longint e, logic [31:0] data);
    longint latest;
    longint window;
    longint latency;
    int first;

    // The report names its window modulo 2,048, and it is one of the newest
    latest = model.window_count - 1;
    window = latest - ((latest - longint'(data[26:16])) % 2048 + 2048) % 2048;
    first = model.first_compared_window();
    pss_seen_window.push_back(window);
    pss_seen_cycle.push_back(e);

    foreach (model.pss_unknown_q[i]) begin
      if (model.pss_unknown_q[i].tdata === data) begin
        model.pss_unknown_q.delete(i);
        pss_skipped++;
        return;
      end
    end
    if (first < 0 || window < first) begin
      pss_skipped++;
      return;
    end

    while (model.pss_q.size() > 0 && model.pss_q[0].window < window) begin
      fail($sformatf("no PSS report for window %0d (model %h), next report is %h", model.pss_q[0].window,
                     model.pss_q[0].tdata, data));
      void'(model.pss_q.pop_front());
    end
    if (model.pss_q.size() == 0 || model.pss_q[0].window != window) begin
      fail($sformatf("PSS report %h (hypothesis %0d, window %0d) that the model does not send", data,
                     data[31:27], window));
      return;
    end
    latency = e - model.pss_q[0].complete_cycle;
    pss_beats++;
    if (latency > pss_max) pss_max = latency;
    if (data !== model.pss_q[0].tdata)
      fail($sformatf("PSS report %h, model %h (hypothesis %0d, window %0d)", data, model.pss_q[0].tdata,
                     model.pss_q[0].hyp, window));
    if (latency > PSS_BUDGET)
      fail($sformatf("PSS report for window %0d after %0d cycles, budget %0d", window, latency, PSS_BUDGET));
    void'(model.pss_q.pop_front());
  endfunction

  always @(posedge probe) if (core_started) begin
    if (pss_tvalid === 1'b1) check_pss(cycle, pss_tdata);
    while (model.pss_q.size() > 0 && model.pss_q[0].complete_cycle + 4 * PSS_BUDGET < cycle) begin
      fail($sformatf("no PSS report for window %0d (model %h)", model.pss_q[0].window, model.pss_q[0].tdata));
      void'(model.pss_q.pop_front());
    end
  end

  // ---------------------------------------------------------------------------
  // SSB records against the model trigger and the case truth
  // ---------------------------------------------------------------------------

  typedef struct {
    longint cycle;
    int beam;
    int nid;
    bit crc;
    int evm;
    int timing;
  } record_t;

  record_t live_records[$];
  int records_seen = 0;
  logic [63:0] last_record;
  trigger_t last_trig;
  int last_refinement = 0;
  int crc_failures = 0;

  // With many false peaks the trigger queue overflows: peaks without a record are drops
  bit stress = 1'b0;
  trigger_t peak_log[$];
  longint record_peak[$];
  longint record_cycle[$];
  int sweeps_closed = 0;
  logic [15:0] bin_freq [6];

  // Tolerances of the decode chain against the model and the generator, as the reference
  // model description derives them: residual 2 LSB, refinement 2 LSB, total offset 200
  // units of 3.662 Hz, EVM from 0.9 to 1.5 times the ideal receiver's plus 2.0 percent.
  localparam int RESIDUAL_TOLERANCE = 2;
  localparam int REFINEMENT_TOLERANCE = 2;
  localparam int OFFSET_TOLERANCE = 200;
  localparam longint TIMING_TOLERANCE = 8;

  function automatic int signed_field(logic [63:0] value, int width);
    longint v;
    v = longint'(value) & ((64'd1 << width) - 1);
    if (v >= (64'd1 << (width - 1))) v -= (64'd1 << width);
    return int'(v);
  endfunction

  // Record against the bit-true decode model. The model forms the coarse refinement from
  // the exact phase, so where that phase lies next to a rounding boundary the unit may
  // have taken the neighbouring value; the SSS decision of that value is then compared.
  // The refinement is held within two LSB, and the NCO then runs at the increment that the
  // record reports, so everything after it is exact.
  localparam real COARSE_EDGE = 3.0;
  sync_t last_sync;
  int last_coarse = 0;

  function automatic void check_decode(logic [63:0] rec, trigger_t trig);
    decode_t expected;
    sync_t sync;
    longint start_increment;
    int coarse;
    int refinement;
    int residual;
    int bin;

    bin = int'(rec[25:23]);
    residual = signed_field(rec >> 13, 10);
    refinement = signed_field(rec >> 2, 11);
    if (!decoder_ready) begin
      fail("decode model has no tables");
      return;
    end
    if (bin > 5 || trig.m0 < 8 || trig.m0 + SSB_LAST_SAMPLE >= model.hb1_history_i.size()) begin
      fail($sformatf("record for PSS start %0d: the ring samples are not all known to the model", trig.m0));
      return;
    end
    start_increment = longint'($signed(bin_freq[bin])) + 16 * residual;
    coarse = decoder.coarse_refinement(model, trig.m0, start_increment);
    last_coarse = coarse;
    decoder.synchronize(model, trig.m0, trig.hyp, start_increment, coarse, sync);
    if (decoder.coarse_edge < COARSE_EDGE) begin
      for (int step = -1; step <= 1; step += 2) begin
        sync_t other;
        if (rec[60:51] == 10'(3 * sync.nid1 + trig.hyp / 6) && rec[0] == sync.sss_found) break;
        decoder.synchronize(model, trig.m0, trig.hyp, start_increment, coarse + step, other);
        if (rec[60:51] == 10'(3 * other.nid1 + trig.hyp / 6) && rec[0] == other.sss_found) sync = other;
      end
    end
    last_sync = sync;
    if (refinement - sync.refinement > REFINEMENT_TOLERANCE || sync.refinement - refinement > REFINEMENT_TOLERANCE)
      fail($sformatf("record refinement %0d, model %0d (coarse %0d, fine %0d)", refinement, sync.refinement,
                     sync.coarse, sync.fine));
    decoder.decode(model, trig.m0, trig.hyp, sync, start_increment + refinement, lmax4_setting, expected);
    decoded_records++;
    note($sformatf("decode model: N_ID %0d sss %b DMRS %0d beam %0d n_hf %0d crc %b evm %0d refinement %0d (coarse %0d, fine %0d), %0d LLRs saturated, %0d zero after rate recovery",
                   expected.nid, expected.sss_found, expected.dmrs_hypothesis, expected.i_ssb, expected.n_hf,
                   expected.crc, expected.evm, sync.refinement, sync.coarse, sync.fine, expected.saturated_llrs,
                   expected.zero_llrs));
    if (expected.wide_products != 0)
      fail($sformatf("decode model: %0d rotated samples beyond 17 bits", expected.wide_products));
    if (rec[60:51] != 10'(expected.nid)) fail($sformatf("record N_ID %0d, model %0d", rec[60:51], expected.nid));
    if (rec[0] != expected.sss_found) fail($sformatf("record SSS found %b, model %b", rec[0], expected.sss_found));
    if (rec[63:61] != 3'(expected.i_ssb)) fail($sformatf("record i_SSB %0d, model %0d", rec[63:61], expected.i_ssb));
    if (rec[1] != 1'(expected.n_hf)) fail($sformatf("record n_hf %b, model %0d", rec[1], expected.n_hf));
    if (rec[50] != expected.crc) fail($sformatf("record CRC %b, model %b", rec[50], expected.crc));
    if (rec[49:42] != 8'(expected.evm)) fail($sformatf("record EVM code %0d, model %0d", rec[49:42], expected.evm));
  endfunction

  function automatic void check_record(longint e, logic [63:0] rec);
    int i_ssb;
    int nid;
    bit crc;
    int evm;
    int timing;
    int bin;
    int residual;
    int refinement;
    bit n_hf;
    bit sss;
    bit matched;
    trigger_t trig;
    longint first_index;
    longint last_index;
    int best;
    longint best_distance;
    int offset;
    real true_offset;
    real evm_pct;

    i_ssb = int'(rec[63:61]);
    nid = int'(rec[60:51]);
    crc = rec[50];
    evm = int'(rec[49:42]);
    timing = int'(rec[41:26]);
    bin = int'(rec[25:23]);
    residual = signed_field(rec >> 13, 10);
    refinement = signed_field(rec >> 2, 11);
    n_hf = rec[1];
    sss = rec[0];
    records_seen++;
    last_refinement = refinement;
    if (!crc) crc_failures++;
    note($sformatf("record %h: beam %0d N_ID %0d crc %b evm %0d timing %0d bin %0d residual %0d refinement %0d n_hf %b sss %b",
                   rec, i_ssb, nid, crc, evm, timing, bin, residual, refinement, n_hf, sss));
    live_records.push_back('{e, i_ssb, nid, crc, evm, timing});

    // the peak it came from
    matched = 1'b0;
    while (model.trig_q.size() > 0) begin
      trig = model.trig_q.pop_front();
      peak_log.push_back(trig);
      if (timing == int'(trig.m0 % 65536)) begin
        matched = 1'b1;
        record_peak.push_back(peak_log.size() - 1);
        record_cycle.push_back(e);
        break;
      end
      if (!stress) fail($sformatf("no record for the peak in window %0d (PSS start %0d)", trig.window, trig.m0));
    end
    if (!matched) begin
      foreach (model.trig_unknown_q[i]) begin
        if (timing == int'(model.trig_unknown_q[i].m0 % 65536)) begin
          trig = model.trig_unknown_q[i];
          model.trig_unknown_q.delete(i);
          matched = 1'b1;
          break;
        end
      end
    end
    if (!matched) begin
      fail($sformatf("record with timing %0d matches no peak of the model", timing));
      return;
    end
    last_record = rec;
    last_trig = trig;
    if (bin != trig.bin) fail($sformatf("record bin %0d, model bin %0d", bin, trig.bin));
    if (residual - trig.residual_field > RESIDUAL_TOLERANCE || trig.residual_field - residual > RESIDUAL_TOLERANCE)
      fail($sformatf("record residual %0d, model %0d", residual, trig.residual_field));
    check_decode(rec, trig);

    // decode time from the last sample of symbol 3, which queued peaks may exceed
    last_index = 2 * (trig.m0 + 1077) + 1;
    if (stress) begin
      if (last_index >= index_cycle.size() || e < index_cycle[last_index])
        fail($sformatf("record for window %0d before the last sample of its symbol 3", trig.window));
    end else if (last_index < index_cycle.size()) begin
      longint decode;
      decode = e - index_cycle[last_index];
      if (decode > decode_max) decode_max = decode;
      note($sformatf("decode of the peak in window %0d took %0d cycles", trig.window, decode));
      if (decode > DECODE_BUDGET) fail($sformatf("decode took %0d cycles, budget %0d", decode, DECODE_BUDGET));
    end else begin
      fail($sformatf("record for window %0d before the last sample of its symbol 3", trig.window));
    end

    // HB1 sample m0 is centred on input 2 m0 - 34, the first sample of the PSS FFT window
    first_index = 2 * trig.m0 - 34;
    if (first_index < 0 || first_index >= index_line.size() || index_line[first_index] < 0) begin
      fail($sformatf("record PSS start %0d outside the case samples", trig.m0));
      return;
    end
    best = -1;
    best_distance = 0;
    foreach (truth[i]) begin
      longint distance;
      distance = truth[i].index - index_line[first_index];
      if (distance < 0) distance = -distance;
      if (best < 0 || distance < best_distance) begin
        best = i;
        best_distance = distance;
      end
    end
    if (stress && (best < 0 || best_distance > TIMING_TOLERANCE)) return;
    if (best < 0 || best_distance > TIMING_TOLERANCE) begin
      fail($sformatf("record at case sample %0d matches no SSB of the case", index_line[first_index]));
      return;
    end
    truth[best].found++;
    truth[best].evm_code = evm;
    if (weak_record(best, rec)) return;
    if (nid != truth[best].nid) fail($sformatf("SSB %0d: N_ID %0d, expected %0d", best, nid, truth[best].nid));
    if (i_ssb != truth[best].i_ssb) fail($sformatf("SSB %0d: i_SSB %0d, expected %0d", best, i_ssb, truth[best].i_ssb));
    if (n_hf != truth[best].n_hf[0]) fail($sformatf("SSB %0d: n_hf %b, expected %0d", best, n_hf, truth[best].n_hf));
    if (!crc) fail($sformatf("SSB %0d: CRC failed", best));
    if (!sss) fail($sformatf("SSB %0d: SSS not found", best));
    evm_pct = real'(evm) / 10.24;
    if (evm_pct < 0.9 * truth[best].evm_pct || evm_pct > 1.5 * truth[best].evm_pct + 2.0)
      fail($sformatf("SSB %0d: EVM %0.2f%% (code %0d), expected %0.2f%% to %0.2f%%", best, evm_pct, evm,
                     0.9 * truth[best].evm_pct, 1.5 * truth[best].evm_pct + 2.0));
    offset = int'($signed(bin_freq[bin])) + 16 * residual + refinement;
    true_offset = truth[best].freq_hz * 1048576.0 / 3840000.0;
    if (real'(offset) - true_offset > OFFSET_TOLERANCE || true_offset - real'(offset) > OFFSET_TOLERANCE)
      fail($sformatf("SSB %0d: offset %0d units (%0.1f Hz), truth %0.1f units (%0.1f Hz)", best, offset,
                     real'(offset) * 3840000.0 / 1048576.0, true_offset, truth[best].freq_hz));
  endfunction

  always @(posedge probe) if (core_started) begin
    if (rpt_tvalid === 1'b1) check_record(cycle, rpt_tdata);
  end

`ifdef SSBV_TB_PROBES
  // The PBCH unit's read register takes a word only in the cycle in which the data of its
  // own work-buffer read arrives, the second cycle after the read (PBCH decoding, Ports),
  // so it shows the new word from the third cycle on. This reaches inside the block, which
  // the sign-off's bench may not do, so it is built only by tb/run_probes.sh.
  logic [63:0] pbch_read_word;
  bit pbch_read_before [3];
  int pbch_read_changes = 0;

  always @(posedge probe) begin
    bit read;
    read = dut.u_pbch.wb_en === 1'b1 && dut.u_pbch.wb_we === 1'b0;
    if (core_started && !core_in_reset && cycle > 20 && dut.u_pbch.read_word !== pbch_read_word) begin
      pbch_read_changes++;
      if (!pbch_read_before[2])
        fail($sformatf("PBCH read register took %h other than in the second cycle after a work-buffer read",
                       dut.u_pbch.read_word));
    end
    pbch_read_word = dut.u_pbch.read_word;
    pbch_read_before[2] = pbch_read_before[1];
    pbch_read_before[1] = pbch_read_before[0];
    pbch_read_before[0] = read;
  end
`endif

  // cfg_irq rising edges
  longint irq_rises[$];
  longint irq_model_windows[$];
  logic irq_last = 1'b0;

  always @(posedge probe) if (cfg_started) begin
    if (cfg_irq === 1'b1 && irq_last !== 1'b1) begin
      irq_rises.push_back(cycle);
      irq_model_windows.push_back(model.windows_searched);
    end
    irq_last = cfg_irq;
  end

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------

  function automatic string resp_name(int resp);
    case (resp)
      OKAY: return "OKAY";
      SLVERR: return "SLVERR";
      CANCELLED: return "cancelled";
      1: return "EXOKAY";
      3: return "DECERR";
      default: return "no response";
    endcase
  endfunction

  task automatic reg_write_expect(logic [15:0] addr, logic [31:0] data, int expected, logic [3:0] strb = 4'hf);
    int resp;
    master.write(addr, data, strb, resp);
    if (resp != expected)
      fail($sformatf("write of %h to %h: %s, expected %s", data, addr, resp_name(resp), resp_name(expected)));
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    reg_write_expect(addr, data, OKAY);
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    int resp;
    master.read(addr, data, resp);
    if (resp != OKAY) fail($sformatf("read of %h: %s", addr, resp_name(resp)));
  endtask

  task automatic reg_read_expect_resp(logic [15:0] addr, int expected);
    int resp;
    logic [31:0] data;
    master.read(addr, data, resp);
    if (resp != expected)
      fail($sformatf("read of %h: %s, expected %s", addr, resp_name(resp), resp_name(expected)));
  endtask

  task automatic reg_expect(logic [15:0] addr, logic [31:0] expected, logic [31:0] mask = '1, string what = "");
    logic [31:0] data;
    int resp;
    master.read(addr, data, resp);
    if (resp != OKAY) fail($sformatf("read of %h %s: %s", addr, what, resp_name(resp)));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("%s at %h reads %h, expected %h (mask %h)", what, addr, data, expected, mask));
  endtask

  task automatic wait_cfg_cycles(int count);
    repeat (count) master.tick();
  endtask

  task automatic wait_core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int resp;
    for (int i = 0; i < 100; i++) begin
      master.read(STATUS, status, resp);
      if (resp == OKAY && status[0] == 1'b0) return;
    end
    fail("STATUS.CORE_RESET still set 100 reads after the core reset ended");
  endtask

  task automatic wait_searching(bit value);
    logic [31:0] status;
    int resp;
    for (int i = 0; i < 100; i++) begin
      master.read(STATUS, status, resp);
      if (resp == OKAY && status[1] == value) return;
    end
    fail($sformatf("STATUS.SEARCHING not %b after 100 reads", value));
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Port low for a number of clk_core cycles from the next falling edge
  task automatic core_reset_pulse(int length);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (length) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  // Port low for a number of clk_cfg cycles. With odd set it starts half a clk_cfg period
  // after a tick, which still gives exactly that many clk_cfg edges low.
  task automatic cfg_reset_pulse(int length, bit odd = 1'b0);
    master.tick();
    if (odd) @(negedge clk_core);
    rst_cfg_n = 1'b0;
    repeat (2 * length) @(negedge clk_core);
    rst_cfg_n = 1'b1;
  endtask

  task automatic both_reset_pulse(int core_length, int cfg_length);
    master.tick();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    for (int i = 1; i <= 2 * cfg_length || i <= core_length; i++) begin
      @(negedge clk_core);
      if (i == core_length) rst_core_n = 1'b1;
      if (i == 2 * cfg_length) rst_cfg_n = 1'b1;
    end
  endtask

  // Power-on: both ports low for 16 clk_core cycles, then the ID and the core
  task automatic bring_up();
    logic [31:0] id;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    wait_core_cycles(16);
    rst_cfg_n = 1'b1;
    wait_core_cycles(1 + $urandom_range(3, 0));
    rst_core_n = 1'b1;
    wait_core_cycles(4);
    reg_read(ID, id);
    if (id[31:8] !== 24'h55B701) fail($sformatf("ID reads %h, expected 55B701xx", id));
    lanes = int'(id[7:0]);
    if (lanes != LANES_EXPECTED) fail($sformatf("ID gives LANES = %0d, expected %0d", lanes, LANES_EXPECTED));
    if (lanes < 3 || lanes > 12) lanes = LANES_EXPECTED;
    model = new(lanes);
    wait_core_ready();
  endtask

  // ---------------------------------------------------------------------------
  // Search setup
  // ---------------------------------------------------------------------------

  logic [31:0] bank_image[$];
  int threshold_setting = 16'h0100;
  int span_setting = 8;
  int sweep_period_setting = 38400;
  int sweep_guard_setting = 64;
  int beam_mask_setting = 8'h0F;
  bit lmax4_setting = 1'b1;
  bit search_setting = 1'b0;
  // Full bank loads and sweeps that last the whole decode budget. The noise of a later pass
  // is drawn from the random sequence after them, and lmax8's noise decodes depend on it.
  bit keep_sequence = 1'b0;

  task automatic load_banks();
    logic [31:0] bin_words[$];
    logic [31:0] table_words[$];
    string path;
    bit jitter;
    int used_words;
    path = $sformatf("tests/cases/bank_lanes%0d.hex", lanes);
    read_words(path, bank_image);
    if (bank_image.size() != lanes * 256) begin
      fail($sformatf("%s holds %0d words, expected %0d", path, bank_image.size(), lanes * 256));
      finish_run();
    end
    read_words("tests/cases/pbch_tables.hex", table_words);
    if (table_words.size() != 2 * POLAR_K + 32) begin
      fail($sformatf("tests/cases/pbch_tables.hex holds %0d words, expected %0d", table_words.size(), 2 * POLAR_K + 32));
      finish_run();
    end
    decoder.set_tables(table_words);
    decoder_ready = 1'b1;
    read_words("tests/cases/bin_freq.hex", bin_words);
    if (bin_words.size() != 6) begin
      fail($sformatf("tests/cases/bin_freq.hex holds %0d words, expected 6", bin_words.size()));
      finish_run();
    end

    // Bulk loads go without channel skew to keep the runs short. The search reads slots
    // 2 t and 2 t + 1 in step t, so slots beyond the last step are left as they are; the
    // model takes the whole image, whose unused slots are zero.
    used_words = 64 * ((18 + 2 * lanes - 1) / (2 * lanes));
    if (used_words > 256 || keep_sequence) used_words = 256;
    jitter = master.jitter;
    master.jitter = 1'b0;
    for (int lane = 0; lane < lanes; lane++) begin
      reg_write(BANK_ADDR, lane << 8);
      for (int word = 0; word < 256; word++) begin
        if (word < used_words) reg_write(BANK_DATA, bank_image[lane * 256 + word]);
        model.load_bank(lane, word, bank_image[lane * 256 + word]);
      end
    end
    master.jitter = jitter;

    // one loaded word of every lane read back
    for (int lane = 0; lane < lanes; lane++) begin
      int word;
      word = $urandom_range(used_words - 1, 0);
      reg_write(BANK_ADDR, (lane << 8) | word);
      reg_expect(BANK_DATA, bank_image[lane * 256 + word], '1, $sformatf("bank lane %0d word %0d", lane, word));
    end

    for (int b = 0; b < 6; b++) begin
      bin_freq[b] = bin_words[b][15:0];
      reg_write(BIN_FREQ0 + 16'(4 * b), {16'h0, bin_words[b][15:0]});
    end
  endtask

  task automatic configure_search();
    reg_write(THRESHOLD, threshold_setting);
    reg_write(SPAN, span_setting);
    reg_write(SWEEP_PERIOD, sweep_period_setting);
    reg_write(SWEEP_GUARD, sweep_guard_setting);
    reg_write(BEAM_MASK, beam_mask_setting);
    reg_write(CTRL, {30'h0, lmax4_setting, search_setting});
    model.set_threshold(threshold_setting);
    model.set_span(span_setting);
  endtask

  task automatic set_search(bit enable);
    search_setting = enable;
    reg_write(CTRL, {30'h0, lmax4_setting, enable});
    model.set_search(enable, master.write_accept_cycle);
  endtask

  task automatic start_stream(int first = 0, int restart = -1);
    stream_position = first;
    stream_restart = restart;
    countdown = 0;
    stream_on = 1'b1;
  endtask

  // Window n of an SSB whose PSS FFT window starts at input sample s: m0 = (s + 34) / 2, n = (m0 + 258) / 2
  function automatic longint window_of_line(longint line);
    return ((line + 34) / 2 + 258) / 2;
  endfunction

  // cycle of the sample that completes window n, or -1 when it has not been driven
  function automatic longint window_cycle(longint n);
    if (4 * n + 3 < index_cycle.size()) return index_cycle[4 * n + 3];
    return -1;
  endfunction

  function automatic int hypotheses_per_window();
    return (2 * lanes >= 18) ? 18 : 2 * lanes;
  endfunction

  // From a window whose PSS has just ended: three more symbols (411 windows), the decode
  // budget (444 windows) and 16 windows so that no record lands next to the close.
  localparam int RECORD_WINDOWS = 411 + 444 + 16;

  // ---------------------------------------------------------------------------
  // Sweeps and statistics
  // ---------------------------------------------------------------------------

  // windows that the model had searched when the interrupt rose
  longint close_model_windows = 0;

  // Waits for the next SWEEP_DONE interrupt (IRQ_ENABLE = SWEEP_DONE alone) and clears it
  task automatic wait_sweep(longint timeout_cycles, output longint close_cycle, input int seen = -1);
    longint start;
    logic [31:0] status;
    start = cycle;
    if (seen < 0) seen = irq_rises.size();
    close_cycle = -1;
    while (irq_rises.size() == seen) begin
      wait_cfg_cycles(8);
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("no SWEEP_DONE interrupt within %0d cycles", timeout_cycles));
        return;
      end
    end
    close_cycle = irq_rises[seen];
    close_model_windows = irq_model_windows[seen];
    reg_read(IRQ_STATUS, status);
    if (!status[0]) fail($sformatf("cfg_irq rose but IRQ_STATUS reads %h", status));
    reg_write(IRQ_STATUS, 32'h1);
    sweeps_closed++;
  endtask

  // SWEEP_CLOSE, whose interrupt can rise before the write response
  task automatic close_sweep_now(output longint close_cycle);
    int seen;
    seen = irq_rises.size();
    reg_write(CMD, CMD_SWEEP_CLOSE);
    wait_sweep(4000, close_cycle, seen);
  endtask

  // Snapshot registers against the records of the sweep that closed at close_cycle
  task automatic check_snapshot(longint close_cycle, longint expected_windows, longint expected_overruns,
                                output longint windows, output longint correlations, input longint expected_drops = 0);
    int count [8];
    int passes [8];
    int last_evm [8];
    int last_nid [8];
    int last_timing [8];
    int crc_failed;
    int present;
    int total;
    logic [31:0] value;

    foreach (count[b]) begin
      count[b] = 0;
      passes[b] = 0;
      last_evm[b] = 0;
      last_nid[b] = 0;
      last_timing[b] = 0;
    end
    crc_failed = 0;
    present = 0;
    total = 0;
    foreach (live_records[i]) begin
      longint distance;
      distance = live_records[i].cycle - close_cycle;
      if (distance > -300 && distance < 300)
        fail($sformatf("record in cycle %0d too close to the sweep close in cycle %0d to assign",
                       live_records[i].cycle, close_cycle));
      if (live_records[i].cycle < close_cycle) begin
        int b;
        b = live_records[i].beam;
        total++;
        if (count[b] < 255) count[b]++;
        if (live_records[i].crc && passes[b] < 255) passes[b]++;
        if (!live_records[i].crc) crc_failed |= 1 << b;
        present |= 1 << b;
        last_evm[b] = live_records[i].evm;
        last_nid[b] = live_records[i].nid;
        last_timing[b] = live_records[i].timing;
      end
    end
    while (live_records.size() > 0 && live_records[0].cycle < close_cycle) void'(live_records.pop_front());

    reg_expect(SNAP_SWEEPS, sweeps_closed, '1, "SNAP_SWEEPS");
    reg_expect(SNAP_RECORDS, total, '1, "SNAP_RECORDS");
    reg_expect(SNAP_MISSING, {16'h0, 8'(crc_failed), 8'(beam_mask_setting & ~present)}, '1, "SNAP_MISSING");
    reg_expect(SNAP_DROPS, 32'(expected_drops), '1, "SNAP_DROPS");
    reg_expect(SNAP_OVERRUNS, 32'(expected_overruns), '1, "SNAP_OVERRUNS");
    for (int b = 0; b < 8; b++) begin
      if (count[b] > 0) begin
        reg_expect(SNAP_BEAM0 + 16'(4 * b), {8'h0, 8'(last_evm[b]), 8'(passes[b]), 8'(count[b])}, '1,
                   $sformatf("SNAP_BEAM%0d", b));
        reg_expect(SNAP_CELL0 + 16'(4 * b), {16'(last_timing[b]), 6'h0, 10'(last_nid[b])}, '1,
                   $sformatf("SNAP_CELL%0d", b));
      end else begin
        reg_expect(SNAP_BEAM0 + 16'(4 * b), 0, 32'hFF00FFFF, $sformatf("SNAP_BEAM%0d", b));
        reg_expect(SNAP_CELL0 + 16'(4 * b), 0, 32'h0000FC00, $sformatf("SNAP_CELL%0d", b));
      end
    end
    reg_read(SNAP_WINDOWS, value);
    windows = value;
    reg_read(SNAP_CORRELATIONS, value);
    correlations = value;
    if (expected_windows >= 0 && windows != expected_windows)
      fail($sformatf("SNAP_WINDOWS %0d, expected %0d", windows, expected_windows));
    if (correlations != windows * hypotheses_per_window())
      fail($sformatf("SNAP_CORRELATIONS %0d for %0d windows, expected %0d a window", correlations, windows,
                     hypotheses_per_window()));
    note($sformatf("sweep %0d: %0d records, %0d windows, %0d correlations", sweeps_closed, total, windows,
                   correlations));
  endtask

  // Closing cycle against the timer, which closes when window open + SWEEP_PERIOD arrives
  function automatic void check_close_timing(longint close_cycle, longint close_window);
    longint predicted;
    predicted = window_cycle(close_window);
    if (predicted < 0 || close_cycle - predicted > 150 || predicted - close_cycle > 150)
      fail($sformatf("sweep closed in cycle %0d, the timer gives cycle %0d (window %0d)", close_cycle, predicted,
                     close_window));
  endfunction

  // Once every SSB of the case has its record, SWEEP_PERIOD is lowered so that the timer
  // closes the sweep CLOSE_MARGIN windows later rather than a whole decode budget after the
  // last SSB. A missing record leaves the period as it was.
  localparam int CLOSE_MARGIN = 24;

  function automatic bit every_ssb_found();
    foreach (truth[i])
      if (truth[i].found == 0) return 1'b0;
    return 1'b1;
  endfunction

  task automatic shorten_sweep(longint open_window, inout longint close_window);
    longint count;
    if (keep_sequence) return;
    while (!every_ssb_found() && model.window_count < close_window - 2 * CLOSE_MARGIN)
      wait_cfg_cycles(16);
    if (!every_ssb_found()) return;
    count = model.window_count - 1 - open_window;
    if (count + CLOSE_MARGIN >= sweep_period_setting) return;
    sweep_period_setting = int'(count) + CLOSE_MARGIN;
    reg_write(SWEEP_PERIOD, sweep_period_setting);
    close_window = open_window + sweep_period_setting;
  endtask

  // The SSBs of the case are found, decoded once each, and every model peak has its record
  function automatic void check_all_found(int expected_each);
    foreach (truth[i])
      if (truth[i].found != expected_each)
        fail($sformatf("SSB %0d (case sample %0d, beam %0d): %0d records, expected %0d", i, truth[i].index,
                       truth[i].i_ssb, truth[i].found, expected_each));
    foreach (model.trig_q[i])
      fail($sformatf("no record for the peak in window %0d", model.trig_q[i].window));
  endfunction

  // ---------------------------------------------------------------------------
  // Runs over the generated cases
  // ---------------------------------------------------------------------------

  // One timed sweep over a case: every SSB found and decoded, and the sweep's statistics
  task automatic run_sweep_case(string name, bit lmax4, bit workload);
    longint first_line;
    longint last_line;
    longint first_window;
    longint last_window;
    longint close_window;
    longint close_cycle;
    longint windows;
    longint correlations;
    logic [31:0] status;
    int mask;

    load_case(name);
    first_line = truth[0].index;
    last_line = truth[0].index;
    mask = 0;
    foreach (truth[i]) begin
      if (truth[i].index < first_line) first_line = truth[i].index;
      if (truth[i].index > last_line) last_line = truth[i].index;
      mask |= 1 << truth[i].i_ssb;
    end
    first_window = window_of_line(first_line);
    last_window = window_of_line(last_line);

    // The sweep opens SWEEP_GUARD windows before the first SSB and closes after the last record
    sweep_guard_setting = 64;
    sweep_period_setting = int'(last_window - first_window) + sweep_guard_setting + RECORD_WINDOWS;
    close_window = first_window - sweep_guard_setting + sweep_period_setting;
    if (4 * close_window + 3 + 20 > samples.size()) begin
      fail($sformatf("case %s ends before its sweep can close (window %0d)", name, close_window));
      finish_run();
    end
    beam_mask_setting = mask;
    lmax4_setting = lmax4;
    max_cycles = cycle + 64'(samples.size()) * 17 + 200000;

    bring_up();
    load_banks();
    configure_search();
    reg_write(IRQ_ENABLE, 32'h1);
    set_search(1'b1);
    start_stream();
    shorten_sweep(first_window - sweep_guard_setting, close_window);

    wait_sweep(64'(samples.size()) * 17 + 40000, close_cycle);
    if (close_cycle < 0) finish_run();
    note($sformatf("sweep closed in cycle %0d", close_cycle));
    if (records_seen > 0) check_close_timing(close_cycle, close_window);

    check_snapshot(close_cycle, -1, 0, windows, correlations);
    // The interrupt rises a few cycles after the close, so the model may be one window on
    if (windows + 1 < close_model_windows || windows > close_model_windows + model.unknown_windows)
      fail($sformatf("SNAP_WINDOWS %0d, the model had searched %0d windows and left %0d uncompared", windows,
                     close_model_windows, model.unknown_windows));
    if (model.overruns != 0 || bench_overruns != 0)
      fail($sformatf("%0d overruns in the model, %0d in the bench, none driven", model.overruns, bench_overruns));
    reg_expect(IRQ_STATUS, 32'h8, 32'h18, "IRQ_STATUS.RECORD and CRC_FAIL after the sweep");
    reg_read(STATUS, status);
    if (status[3] !== 1'b1) fail($sformatf("STATUS %h: not ALIGNED after the sweep", status));
    if (status[15:8] !== 8'(sweeps_closed)) fail($sformatf("STATUS %h: sweep count, expected %0d", status, sweeps_closed));
    check_all_found(1);

    if (workload) begin
      $display("FIGURE hyp_per_window %0d", windows > 0 ? correlations / windows : 0);
      $display("FIGURE decode_cycles %0d", decode_max);
    end
    stream_on = 1'b0;
    wait_core_cycles(100);
  endtask

  // Window energy range in the model over a span of windows
  longint energy_first = -1;
  longint energy_last = -1;
  longint energy_low = 0;
  longint energy_high = 0;
  bit energy_seen = 1'b0;

  always @(posedge probe) begin
    longint n;
    n = model.window_count - 1;
    if (energy_first >= 0 && n >= energy_first && n <= energy_last) begin
      if (!energy_seen || model.energy < energy_low) energy_low = model.energy;
      if (!energy_seen || model.energy > energy_high) energy_high = model.energy;
      energy_seen = 1'b1;
    end
  end

  function automatic void watch_energy(longint first, longint last);
    energy_first = first;
    energy_last = last;
    energy_seen = 1'b0;
  endfunction

  // Overwrites the case, so that the looping stream plays silence or one-LSB noise from here on
  function automatic void replace_samples(bit lsb_noise);
    foreach (samples[i])
      samples[i] = lsb_noise ? {16'($urandom_range(2, 0)) - 16'd1, 16'($urandom_range(2, 0)) - 16'd1} : 32'h0;
  endfunction

  // A sweep with nothing to find closes on the timer with every beam missing, and the
  // search reports nothing during it
  task automatic check_empty_sweep(longint close_cycle, longint close_window, int period, int reports_before,
                                   string what);
    longint windows;
    longint correlations;
    check_close_timing(close_cycle, close_window);
    check_snapshot(close_cycle, period, 0, windows, correlations);
    if (pss_beats + pss_skipped != reports_before)
      fail($sformatf("%0d PSS reports during %s", pss_beats + pss_skipped - reports_before, what));
  endtask

  // Beam 3 absent from the first sweep, then sweeps of noise alone, of digital silence and
  // of noise of about one LSB, all closed by the timer
  localparam int NOISE_SWEEP = 512;
  localparam int SILENT_SWEEP = 256;

  task automatic run_missing();
    longint first_window;
    longint last_window;
    longint close_window;
    longint close_cycle [4];
    longint windows;
    longint correlations;
    int reports_before;
    logic [31:0] status;

    load_case("missing");
    first_window = window_of_line(truth[0].index);
    last_window = window_of_line(truth[truth.size() - 1].index);
    sweep_guard_setting = 64;
    sweep_period_setting = int'(last_window - first_window) + sweep_guard_setting + RECORD_WINDOWS;
    close_window = first_window - sweep_guard_setting + sweep_period_setting;
    beam_mask_setting = 8'h0F;
    lmax4_setting = 1'b1;
    max_cycles = (4 * (close_window + NOISE_SWEEP + 2 * SILENT_SWEEP) + 400) * 17 + 100000;

    bring_up();
    load_banks();
    configure_search();
    reg_write(IRQ_ENABLE, 32'h1);
    set_search(1'b1);

    // Noise after the last SSB is replayed for the second sweep
    start_stream(0, int'(truth[truth.size() - 1].index) + 2192 + 400);
    shorten_sweep(first_window - sweep_guard_setting, close_window);

    wait_sweep(max_cycles, close_cycle[0]);
    if (close_cycle[0] < 0) finish_run();
    check_close_timing(close_cycle[0], close_window);
    check_snapshot(close_cycle[0], -1, 0, windows, correlations);
    check_all_found(1);

    // A shorter period from the second sweep on, written while its count is still low
    sweep_period_setting = NOISE_SWEEP;
    reg_write(SWEEP_PERIOD, sweep_period_setting);
    close_window += NOISE_SWEEP;
    reports_before = pss_beats + pss_skipped;

    // Silence reaches the window 152 windows after the last sample of noise (HB1, HB2 and
    // 128 window samples), so it starts 192 windows ahead of the third sweep
    while (model.window_count < close_window - 192) @(negedge clk_core);
    replace_samples(1'b0);
    wait_sweep(64'(NOISE_SWEEP) * 68 + 4000, close_cycle[1]);
    if (close_cycle[1] < 0) finish_run();
    check_empty_sweep(close_cycle[1], close_window, NOISE_SWEEP, reports_before, "the noise sweep");
    if (records_seen != 3) fail($sformatf("%0d records, expected 3", records_seen));
    reg_write(IRQ_STATUS, 32'h1F);

    // digital silence for a whole sweep
    sweep_period_setting = SILENT_SWEEP;
    reg_write(SWEEP_PERIOD, sweep_period_setting);
    watch_energy(close_window + 1, close_window + SILENT_SWEEP);
    close_window += SILENT_SWEEP;
    wait_sweep(64'(SILENT_SWEEP) * 68 + 4000, close_cycle[2]);
    if (close_cycle[2] < 0) finish_run();
    if (!energy_seen || energy_high != 0)
      fail($sformatf("window energy up to %0d in the silent sweep, expected 0", energy_high));
    check_empty_sweep(close_cycle[2], close_window, SILENT_SWEEP, reports_before, "digital silence");

    // noise of one LSB, whose window energy stays below 256 so that E >> 8 is 0
    replace_samples(1'b1);
    watch_energy(close_window + 1, close_window + SILENT_SWEEP);
    close_window += SILENT_SWEEP;
    wait_sweep(64'(SILENT_SWEEP) * 68 + 4000, close_cycle[3]);
    if (close_cycle[3] < 0) finish_run();
    if (!energy_seen || energy_high == 0 || energy_high >= 256)
      fail($sformatf("window energy %0d to %0d in the one-LSB sweep, expected above 0 and below 256", energy_low,
                     energy_high));
    check_empty_sweep(close_cycle[3], close_window, SILENT_SWEEP, reports_before, "noise of one LSB");
    note($sformatf("one-LSB sweep: window energy %0d to %0d", energy_low, energy_high));

    if (records_seen != 3) fail($sformatf("%0d records, expected 3", records_seen));
    if (model.pss_q.size() != 0 || model.trig_q.size() != 0)
      fail($sformatf("model holds %0d reports and %0d peaks after the silent sweeps", model.pss_q.size(),
                     model.trig_q.size()));
    reg_expect(IRQ_STATUS, 32'h0, 32'h1E, "IRQ_STATUS after the silent sweeps");
    reg_read(STATUS, status);
    if (status[2] !== 1'b0) fail($sformatf("STATUS %h: DECODING after the silent sweeps", status));
    if (status[1] !== 1'b1) fail($sformatf("STATUS %h: not SEARCHING after the silent sweeps", status));
    stream_on = 1'b0;
    wait_core_cycles(100);
  endtask

  // ---------------------------------------------------------------------------
  // Resets in mid-traffic
  // ---------------------------------------------------------------------------

  // Settings of a register reset are back at their reset values
  task automatic expect_register_defaults();
    reg_expect(CTRL, 0, '1, "CTRL after reset");
    reg_expect(IRQ_STATUS, 0, '1, "IRQ_STATUS after reset");
    reg_expect(IRQ_ENABLE, 0, '1, "IRQ_ENABLE after reset");
    reg_expect(THRESHOLD, 32'h100, '1, "THRESHOLD after reset");
    reg_expect(SPAN, 8, '1, "SPAN after reset");
    reg_expect(SWEEP_PERIOD, 38400, '1, "SWEEP_PERIOD after reset");
    reg_expect(SWEEP_GUARD, 64, '1, "SWEEP_GUARD after reset");
    reg_expect(BEAM_MASK, 32'h0F, '1, "BEAM_MASK after reset");
    for (int b = 0; b < 6; b++) reg_expect(BIN_FREQ0 + 16'(4 * b), 0, '1, $sformatf("BIN_FREQ%0d after reset", b));
    reg_expect(BANK_ADDR, 0, '1, "BANK_ADDR after reset");
  endtask

  task automatic restore_settings();
    for (int b = 0; b < 6; b++) reg_write(BIN_FREQ0 + 16'(4 * b), {16'h0, bin_freq[b]});
    configure_search();
  endtask

  // A core reset of the minimum length with a sample and a core access right after it
  task automatic core_reset_with_access(int sample_offset);
    int resp;
    logic [31:0] data;
    @(negedge clk_core);
    force_sample_at = cycle + 8 + sample_offset;
    rst_core_n = 1'b0;
    repeat (8) @(negedge clk_core);
    rst_core_n = 1'b1;
    // first register cycle after the port is released
    master.read(SNAP_SWEEPS, data, resp);
    if (resp == OKAY && data !== 0) fail($sformatf("SNAP_SWEEPS %h right after a core reset", data));
    if (resp != OKAY && resp != SLVERR) fail($sformatf("core access after a core reset: %s", resp_name(resp)));
    wait_core_ready();
  endtask

  task automatic cfg_reset_with_access(bit odd);
    int resp;
    logic [31:0] data;
    cfg_reset_pulse(4, odd);
    master.write(THRESHOLD, 32'h1234, 4'hf, resp);
    if (resp != OKAY) fail($sformatf("write right after a register reset: %s", resp_name(resp)));
    reg_expect(THRESHOLD, 32'h1234, '1, "THRESHOLD written right after a register reset");
    reg_write(THRESHOLD, 32'h100);
    search_setting = 1'b0;
  endtask

  // Waits for the next record, at most a number of cycles
  task automatic wait_record(int seen, longint timeout_cycles);
    longint start;
    start = cycle;
    while (records_seen == seen && cycle - start < timeout_cycles) wait_cfg_cycles(32);
    if (records_seen == seen) fail($sformatf("no record within %0d cycles", timeout_cycles));
  endtask

  // Runs the short case in a loop and resets in its noise, so that each pass still finds its SSB
  task automatic run_resets();
    longint pass_cycles;
    int found;
    logic [31:0] status;
    logic [31:0] data;
    int resp;

    load_case("short");
    lmax4_setting = 1'b1;
    beam_mask_setting = 8'h01;
    pass_cycles = 64'(samples.size()) * 17;
    max_cycles = 5 * pass_cycles + 100000;

    bring_up();
    load_banks();
    configure_search();
    set_search(1'b1);
    start_stream(0, 0);

    // pass 1: a long core reset with a core access inside it, then one of minimum length
    wait (stream_position >= 60);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    wait_core_cycles(12);
    master.read(SNAP_SWEEPS, data, resp);
    if (resp != SLVERR) fail($sformatf("core access inside a core reset: %s, expected SLVERR", resp_name(resp)));
    reg_expect(STATUS, 32'h1, 32'h1, "STATUS.CORE_RESET inside a core reset");
    wait_core_cycles(8);
    rst_core_n = 1'b1;
    wait_core_ready();
    wait (stream_position >= 150);
    core_reset_with_access(0);
    wait_record(0, pass_cycles + 40000);
    reg_read(STATUS, status);
    if (!status[3]) fail($sformatf("STATUS %h: not ALIGNED after a peak", status));
    reg_write(CMD, CMD_REALIGN);
    reg_read(STATUS, status);
    if (status[3]) fail($sformatf("STATUS %h: still ALIGNED after REALIGN", status));

    // pass 2: a register reset in the noise after the SSB
    wait (stream_position >= 3500 || stream_position < 300);
    cfg_reset_with_access(1'b0);
    model.set_search(1'b0, cycle - 4);
    expect_register_defaults();
    reg_expect(STATUS, 0, 32'h2, "STATUS.SEARCHING after a register reset");
    restore_settings();
    set_search(1'b1);
    wait (stream_position < 300);
    wait (stream_position >= 300);
    found = records_seen;
    wait_record(found, pass_cycles + 40000);

    // pass 3: both resets together in the noise of pass 2
    wait (stream_position >= 3500 || stream_position < 300);
    force_sample_at = cycle + 9;
    both_reset_pulse(8, 4);
    model.set_search(1'b0, cycle - 4);
    master.write(THRESHOLD, 32'h0321, 4'hf, resp);
    if (resp != OKAY) fail($sformatf("write right after both resets: %s", resp_name(resp)));
    wait_core_ready();
    expect_register_defaults_after_write(32'h0321);
    restore_settings();
    set_search(1'b1);

    // A register reset half a clk_cfg period later than the first, while pass 3's SSB is
    // being decoded: the decode finishes and its record is still sent.
    while (model.trig_q.size() == 0) @(negedge clk_core);
    wait_core_cycles(500);
    reg_expect(STATUS, 32'h4, 32'h4, "STATUS.DECODING after the peak");
    found = records_seen;
    cfg_reset_with_access(1'b1);
    model.set_search(1'b0, cycle - 4);
    reg_expect(CTRL, 0, '1, "CTRL after a register reset");

    // LMAX4 is restored at once, long before the PBCH step of this decode, because the
    // specification does not say which L_max a decode uses across a register reset
    reg_write(CTRL, {30'h0, lmax4_setting, 1'b0});
    wait_record(found, 60000);
    reg_expect(IRQ_STATUS, 32'h8, 32'h8, "IRQ_STATUS.RECORD for a record after a register reset");
    stream_on = 1'b0;
    wait_core_cycles(200);
    if (records_seen != 3) fail($sformatf("%0d records over three passes, expected 3", records_seen));
    note($sformatf("%0d core resets, %0d samples refused in reset", core_resets, samples_refused));
  endtask

  task automatic expect_register_defaults_after_write(logic [31:0] threshold);
    reg_expect(CTRL, 0, '1, "CTRL after reset");
    reg_expect(THRESHOLD, threshold, '1, "THRESHOLD written right after reset");
    reg_expect(SPAN, 8, '1, "SPAN after reset");
    reg_expect(BANK_ADDR, 0, '1, "BANK_ADDR after reset");
  endtask

  // A reset in each core cycle of a bank write, a bank read and a statistics read
  typedef enum int {RESET_CORE, RESET_CFG, RESET_BOTH} reset_kind_t;

  function automatic string kind_name(reset_kind_t kind);
    case (kind)
      RESET_CORE: return "core reset";
      RESET_CFG: return "register reset";
      default: return "both resets";
    endcase
  endfunction

  task automatic reset_at(reset_kind_t kind, int delay);
    repeat (delay) @(negedge clk_core);
    case (kind)
      RESET_CORE: begin
        rst_core_n = 1'b0;
        repeat (8) @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      RESET_CFG: begin
        rst_cfg_n = 1'b0;
        repeat (8) @(negedge clk_core);
        rst_cfg_n = 1'b1;
      end
      default: begin
        rst_core_n = 1'b0;
        rst_cfg_n = 1'b0;
        repeat (8) @(negedge clk_core);
        rst_core_n = 1'b1;
        rst_cfg_n = 1'b1;
      end
    endcase
  endtask

  // access: 0 bank write, 1 bank read, 2 statistics read
  task automatic reset_trial(reset_kind_t kind, int access, int delay, output longint duration);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [11:0] address;
    logic [31:0] sweeps_before;
    int resp;
    longint start;
    string what;

    address = {4'($urandom_range(lanes - 1, 0)), 8'($urandom_range(255, 0))};
    old_value = $urandom;
    new_value = ~old_value;
    case (access)
      0: what = "bank write";
      1: what = "bank read";
      default: what = "statistics read";
    endcase
    what = $sformatf("%s %0d cycles into a %s", kind_name(kind), delay, what);
    reg_write(BANK_ADDR, address);
    reg_write(BANK_DATA, old_value);
    reg_write(BANK_ADDR, address);
    reg_write(CMD, CMD_SWEEP_CLOSE);
    reg_read(SNAP_SWEEPS, sweeps_before);

    master.tick();
    start = cycle;
    fork
      begin
        case (access)
          0: master.write(BANK_DATA, new_value, 4'hf, resp);
          1: master.read(BANK_DATA, data, resp);
          default: master.read(SNAP_SWEEPS, data, resp);
        endcase
      end
      begin
        if (delay >= 0) reset_at(kind, delay);
      end
    join
    duration = cycle - start;

    if (resp != OKAY && resp != SLVERR && resp != CANCELLED) fail({what, ": ", resp_name(resp)});
    if (resp == CANCELLED && kind == RESET_CORE) fail({what, ": the register port cancelled the access"});
    if (access == 1 && resp == OKAY && data !== old_value)
      fail($sformatf("%s: read %h, bank holds %h", what, data, old_value));
    if (access == 2 && resp == OKAY && data !== sweeps_before && data !== 0)
      fail($sformatf("%s: SNAP_SWEEPS %0d, expected %0d or 0", what, data, sweeps_before));

    // first register cycle after the reset: a register-side read
    reg_read(STATUS, data);
    wait_core_ready();

    // outcome
    if (kind == RESET_CORE || delay < 0) begin
      if (access == 0)
        reg_expect(BANK_ADDR, resp == OKAY ? {address[11:8], address[7:0] + 8'd1} : address, '1,
                   {"BANK_ADDR after ", what, " answered ", resp_name(resp)});
      else
        reg_expect(BANK_ADDR, address, '1, {"BANK_ADDR after ", what});
    end else begin
      reg_expect(BANK_ADDR, 0, '1, {"BANK_ADDR after ", what});
    end
    reg_write(BANK_ADDR, address);
    reg_read(BANK_DATA, data);
    if (access == 0 && resp == OKAY && data !== new_value)
      fail($sformatf("%s answered OKAY but the bank holds %h, not %h", what, data, new_value));
    else if (access == 0 && resp == SLVERR && data !== old_value)
      fail($sformatf("%s answered SLVERR but the bank holds %h, not %h", what, data, old_value));
    else if (access == 0 && data !== old_value && data !== new_value)
      fail($sformatf("%s: the bank holds %h, neither %h nor %h", what, data, old_value, new_value));
    else if (access != 0 && data !== old_value)
      fail($sformatf("%s: the bank holds %h, not %h", what, data, old_value));
    if (kind != RESET_CFG && delay >= 0) reg_expect(SNAP_SWEEPS, 0, '1, {"SNAP_SWEEPS after ", what});
  endtask

  task automatic run_reset_sweep();
    longint duration;
    longint longest;

    load_case("short");
    max_cycles = 400000;
    bring_up();
    master.jitter = 1'b0;
    start_stream(0, 0);

    for (int access = 0; access < 3; access++) begin
      reset_trial(RESET_CORE, access, -1, duration);
      longest = duration + 4;
      note($sformatf("access %0d takes %0d cycles without a reset", access, duration));
      for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++)
        for (int delay = 0; delay <= longest; delay++)
          reset_trial(reset_kind_t'(kind), access, delay, duration);
    end
    stream_on = 1'b0;
    wait_core_cycles(100);
    note($sformatf("%0d core resets, %0d samples refused in reset", core_resets, samples_refused));
  endtask

  // ---------------------------------------------------------------------------
  // Events and strobes in each core phase
  // ---------------------------------------------------------------------------

  // one overrun sample captured on a shared clk_core / clk_cfg edge or on the other edge
  task automatic overrun_on_edge(bit shared);
    longint target;
    wait (countdown == 8);
    @(negedge clk_core);
    target = cycle + 3;
    if (shared_edge(target + 1) != shared) target++;
    force_sample_at = target;
    wait_core_cycles(40);
  endtask

  task automatic run_phases();
    logic [31:0] value;
    longint overruns_before;

    load_case("short");
    max_cycles = 600000;
    bring_up();
    start_stream(0, 0);

    for (int alignment = 0; alignment < 2; alignment++) begin
      // core reset released on either clk_core edge between two clk_cfg edges
      master.tick();
      if (alignment == 1) @(negedge clk_core);
      rst_core_n = 1'b0;
      repeat (9) @(negedge clk_core);
      rst_core_n = 1'b1;
      wait_core_ready();

      // each SWEEP_CLOSE closes exactly one sweep
      for (int n = 1; n <= 3; n++) begin
        reg_write(IRQ_STATUS, 32'h1F);
        reg_write(CMD, CMD_SWEEP_CLOSE);
        reg_expect(SNAP_SWEEPS, n, '1, $sformatf("SNAP_SWEEPS after %0d SWEEP_CLOSE (alignment %0d)", n, alignment));
        reg_expect(STATUS, n << 8, 32'hFF00, "STATUS sweep count");
        reg_expect(IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS.SWEEP_DONE after SWEEP_CLOSE");
      end
      reg_write(CMD, CMD_STATS_CLEAR);
      reg_write(CMD, CMD_SWEEP_CLOSE);
      reg_expect(SNAP_SWEEPS, 1, '1, "SNAP_SWEEPS after STATS_CLEAR and one SWEEP_CLOSE");

      // overrun events in both core phases
      overruns_before = bench_overruns;
      for (int n = 0; n < 6; n++) begin
        reg_write(IRQ_STATUS, 32'h1F);
        reg_expect(IRQ_STATUS, 0, 32'h2, "IRQ_STATUS.OVERRUN after clearing");
        overrun_on_edge(n % 2 == 0);
        reg_expect(IRQ_STATUS, 32'h2, 32'h2, $sformatf("IRQ_STATUS.OVERRUN after an overrun, %s edge",
                                                      n % 2 == 0 ? "shared" : "core-only"));
      end
      reg_write(CMD, CMD_SWEEP_CLOSE);
      reg_expect(SNAP_OVERRUNS, 32'(bench_overruns - overruns_before), '1, "SNAP_OVERRUNS");
      if (model.overruns != bench_overruns)
        fail($sformatf("model counts %0d overruns, the bench %0d", model.overruns, bench_overruns));
    end

    // each reset alone after an odd and an even number of events raises no interrupt
    for (int kind = RESET_CORE; kind <= RESET_CFG; kind++) begin
      for (int events = 1; events <= 2; events++) begin
        reg_write(IRQ_ENABLE, 32'h1F);
        for (int n = 0; n < events; n++) begin
          reg_write(CMD, CMD_SWEEP_CLOSE);
          overrun_on_edge(n % 2 == 0);
        end
        wait_core_cycles(40);
        reg_write(IRQ_STATUS, 32'h1F);
        reg_expect(IRQ_STATUS, 0, '1, "IRQ_STATUS after clearing");
        if (kind == RESET_CORE) core_reset_pulse(8);
        else cfg_reset_pulse(4, events == 2);
        wait_core_ready();
        reg_write(IRQ_ENABLE, 32'h1F);
        wait_core_cycles(64);
        reg_expect(IRQ_STATUS, 0, '1, $sformatf("IRQ_STATUS after a %s following %0d events",
                                                kind_name(reset_kind_t'(kind)), events));
        if (cfg_irq !== 1'b0) fail("cfg_irq high with IRQ_STATUS clear");
      end
    end
    stream_on = 1'b0;
    wait_core_cycles(100);
  endtask

  // ---------------------------------------------------------------------------
  // Register behaviour
  // ---------------------------------------------------------------------------

  task automatic run_regs();
    logic [31:0] value;
    logic [31:0] expected;
    int wresp;
    int rresp;
    logic [15:0] unmapped [] = '{16'h002C, 16'h0048, 16'h004C, 16'h0058, 16'h00FC, 16'h011C, 16'h013C,
                                 16'h0180, 16'h0200, 16'h1000, 16'hFFFC};
    int span_writes [] = '{0, 1, 2, 63, 64, 65, 100, 127};
    int period_writes [] = '{0, 1, 255, 256, 257, 38400, 1048575};

    max_cycles = 600000;
    bring_up();

    // reset values
    reg_expect(ID, 32'h55B7_0100 | LANES_EXPECTED, '1, "ID");
    expect_register_defaults();
    reg_expect(STATUS, 0, 32'h0000FFFF, "STATUS after reset");
    for (int offset = 0; offset < 7; offset++)
      reg_expect(SNAP_SWEEPS + 16'(4 * offset), 0, '1, "statistics after reset");
    for (int b = 0; b < 8; b++) begin
      reg_expect(SNAP_BEAM0 + 16'(4 * b), 0, '1, "SNAP_BEAM after reset");
      reg_expect(SNAP_CELL0 + 16'(4 * b), 0, '1, "SNAP_CELL after reset");
    end

    // read-write fields and reserved bits
    reg_write(CTRL, 32'hFFFF_FFFE);
    reg_expect(CTRL, 32'h2, '1, "CTRL");
    reg_write(CTRL, 0);
    reg_write(IRQ_ENABLE, '1);
    reg_expect(IRQ_ENABLE, 32'h1F, '1, "IRQ_ENABLE");
    reg_write(IRQ_ENABLE, 0);
    reg_write(THRESHOLD, '1);
    reg_expect(THRESHOLD, 32'hFFFF, '1, "THRESHOLD");
    reg_write(THRESHOLD, 32'hA5C3_5A3C);
    reg_expect(THRESHOLD, 32'h5A3C, '1, "THRESHOLD");
    reg_write(SWEEP_GUARD, '1);
    reg_expect(SWEEP_GUARD, 32'hFFFF, '1, "SWEEP_GUARD");
    reg_write(BEAM_MASK, '1);
    reg_expect(BEAM_MASK, 32'hFF, '1, "BEAM_MASK");
    for (int b = 0; b < 6; b++) begin
      reg_write(BIN_FREQ0 + 16'(4 * b), 32'hFFFF_0000 | 32'(16'h1111 * (b + 1)));
      reg_expect(BIN_FREQ0 + 16'(4 * b), 32'(16'h1111 * (b + 1)), '1, $sformatf("BIN_FREQ%0d", b));
    end
    reg_write(BANK_ADDR, '1);
    reg_expect(BANK_ADDR, 32'hFFF, '1, "BANK_ADDR");

    // write strobes on a read-write register
    reg_write(THRESHOLD, 32'h0000_1234);
    reg_write_expect(THRESHOLD, 32'h0000_AB00, OKAY, 4'b0010);
    reg_expect(THRESHOLD, 32'hAB34, '1, "THRESHOLD after a byte 1 write");
    reg_write_expect(THRESHOLD, 32'h0000_00CD, OKAY, 4'b0001);
    reg_expect(THRESHOLD, 32'hABCD, '1, "THRESHOLD after a byte 0 write");
    reg_write_expect(THRESHOLD, 32'h0000_0000, OKAY, 4'b0000);
    reg_expect(THRESHOLD, 32'hABCD, '1, "THRESHOLD after a write without strobes");

    // SPAN and SWEEP_PERIOD limits
    foreach (span_writes[i]) begin
      int written;
      int stored;
      written = span_writes[i];
      stored = written == 0 ? 1 : written > 64 ? 64 : written;
      reg_write(SPAN, written);
      reg_expect(SPAN, stored, '1, $sformatf("SPAN after writing %0d", written));
    end
    foreach (period_writes[i]) begin
      int written;
      int stored;
      written = period_writes[i];
      stored = written < 256 ? 256 : written;
      reg_write(SWEEP_PERIOD, written);
      reg_expect(SWEEP_PERIOD, stored, '1, $sformatf("SWEEP_PERIOD after writing %0d", written));
    end

    // read-only registers ignore writes (the response is not specified)
    begin
      int resp;
      master.write(ID, 32'h0, 4'hf, resp);
      master.write(STATUS, 32'hFFFF_FFFF, 4'hf, resp);
      master.write(SNAP_WINDOWS, 32'h1234, 4'hf, resp);
    end
    reg_expect(ID, 32'h55B7_0100 | LANES_EXPECTED, '1, "ID after a write");
    reg_expect(STATUS, 0, 32'h0000FFFF, "STATUS after a write");
    reg_expect(SNAP_WINDOWS, 0, '1, "SNAP_WINDOWS after a write");

    // SLVERR
    foreach (unmapped[i]) begin
      reg_read_expect_resp(unmapped[i], SLVERR);
      reg_write_expect(unmapped[i], 32'h1, SLVERR);
    end
    reg_read_expect_resp(CMD, SLVERR);
    reg_expect(THRESHOLD, 32'hABCD, '1, "THRESHOLD after unmapped writes");

    // IRQ_STATUS is write-one-to-clear and takes the whole word, cfg_irq follows the enables
    reg_write(IRQ_STATUS, 32'h1F);
    reg_write(CMD, CMD_SWEEP_CLOSE);
    reg_expect(IRQ_STATUS, 32'h1, '1, "IRQ_STATUS after SWEEP_CLOSE");
    reg_write(IRQ_STATUS, 32'h0);
    reg_expect(IRQ_STATUS, 32'h1, '1, "IRQ_STATUS after writing 0");
    wait_cfg_cycles(2);
    if (cfg_irq !== 1'b0) fail("cfg_irq high with IRQ_ENABLE clear");
    reg_write(IRQ_ENABLE, 32'h2);
    wait_cfg_cycles(2);
    if (cfg_irq !== 1'b0) fail("cfg_irq high for a disabled status bit");
    reg_write(IRQ_ENABLE, 32'h1);
    wait_cfg_cycles(2);
    if (cfg_irq !== 1'b1) fail("cfg_irq low with SWEEP_DONE set and enabled");
    reg_write_expect(IRQ_STATUS, 32'h1, OKAY, 4'b0000);
    reg_expect(IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after writing 1 without strobes");
    wait_cfg_cycles(2);
    if (cfg_irq !== 1'b0) fail("cfg_irq high after IRQ_STATUS was cleared");
    reg_write(IRQ_ENABLE, 32'h0);

    // a write without strobes to CMD still acts
    reg_write_expect(CMD, CMD_SWEEP_CLOSE, OKAY, 4'b0000);
    reg_expect(SNAP_SWEEPS, 2, '1, "SNAP_SWEEPS after a SWEEP_CLOSE without strobes");

    // every bank word written and read back
    for (int lane = 0; lane < lanes; lane++) begin
      logic [31:0] words [256];
      reg_write(BANK_ADDR, lane << 8);
      for (int word = 0; word < 256; word++) begin
        words[word] = $urandom;
        reg_write(BANK_DATA, words[word]);
      end
      reg_expect(BANK_ADDR, lane << 8, '1, "BANK_ADDR after 256 writes (word wraps to 0)");
      for (int word = 0; word < 256; word++) begin
        if (word % 37 == 0) reg_write(BANK_ADDR, (lane << 8) | word);
        reg_expect(BANK_DATA, words[word], '1, $sformatf("bank lane %0d word %0d", lane, word));
        reg_write(BANK_ADDR, (lane << 8) | ((word + 1) % 256));
      end
    end

    // banks beyond LANES
    reg_write(BANK_ADDR, 32'h0105);
    reg_read(BANK_DATA, expected);
    for (int lane = lanes; lane < 16; lane++) begin
      reg_write(BANK_ADDR, (lane << 8) | 5);
      reg_write_expect(BANK_DATA, 32'hDEAD_0000 | lane, SLVERR);
      reg_read_expect_resp(BANK_DATA, SLVERR);
      reg_expect(BANK_ADDR, (lane << 8) | 5, '1, "BANK_ADDR after a refused bank write");
    end
    for (int lane = 0; lane < lanes; lane++) begin
      reg_write(BANK_ADDR, (lane << 8) | 5);
      reg_read(BANK_DATA, value);
      if ((value & 32'hFFFF_0000) == 32'hDEAD_0000 && value[15:0] >= 16'(lanes))
        fail($sformatf("bank lane %0d word 5 holds %h after writes to lanes beyond LANES", lane, value));
    end

    // bank access while SEARCHING
    reg_write(BANK_ADDR, 32'h0005);
    reg_read(BANK_DATA, expected);
    reg_write(CTRL, 32'h1);
    wait_searching(1'b1);
    reg_write_expect(BANK_DATA, ~expected, SLVERR);
    reg_read_expect_resp(BANK_DATA, SLVERR);
    reg_write(CTRL, 32'h0);
    wait_searching(1'b0);
    reg_expect(BANK_ADDR, 32'h0005, '1, "BANK_ADDR after refused accesses");
    reg_expect(BANK_DATA, expected, '1, "bank word after a write while SEARCHING");

    // write and read accepted together: the read returns the value after the write
    master.write_and_read(THRESHOLD, 32'h0000_7E57, THRESHOLD, wresp, value, rresp);
    check_same_cycle("THRESHOLD", wresp, rresp);
    if (value !== 32'h7E57) fail($sformatf("THRESHOLD read with its write returns %h, expected 7e57", value));
    reg_write(CMD, CMD_SWEEP_CLOSE);
    reg_write(IRQ_STATUS, 32'h0);
    master.write_and_read(IRQ_STATUS, 32'h1, IRQ_STATUS, wresp, value, rresp);
    check_same_cycle("IRQ_STATUS", wresp, rresp);
    if (value[0] !== 1'b0) fail($sformatf("IRQ_STATUS read with its clearing write returns %h", value));
    reg_read(SNAP_SWEEPS, expected);
    master.write_and_read(CMD, CMD_SWEEP_CLOSE, SNAP_SWEEPS, wresp, value, rresp);
    check_same_cycle("CMD and SNAP_SWEEPS", wresp, rresp);
    if (value !== expected + 1)
      fail($sformatf("SNAP_SWEEPS read with a SWEEP_CLOSE returns %0d, expected %0d", value, expected + 1));
    reg_write(BANK_ADDR, 32'h0010);
    reg_write(BANK_DATA, 32'h1111_1111);
    reg_write(BANK_DATA, 32'h2222_2222);
    reg_write(BANK_ADDR, 32'h0010);
    master.write_and_read(BANK_DATA, 32'h3333_3333, BANK_DATA, wresp, value, rresp);
    check_same_cycle("BANK_DATA", wresp, rresp);
    if (value !== 32'h2222_2222)
      fail($sformatf("BANK_DATA read with its write returns %h, expected the next word 22222222", value));
    reg_expect(BANK_ADDR, 32'h0011, '1, "BANK_ADDR after a write and a read together");

    // both at once on an unmapped address and a core register
    master.write_and_read(16'h0058, 32'h1, SNAP_RECORDS, wresp, value, rresp);
    if (wresp != SLVERR || rresp != OKAY)
      fail($sformatf("unmapped write with a statistics read: %s and %s", resp_name(wresp), resp_name(rresp)));
  endtask

  function automatic void check_same_cycle(string what, int wresp, int rresp);
    if (wresp != OKAY || rresp != OKAY)
      fail($sformatf("%s write and read together: %s and %s", what, resp_name(wresp), resp_name(rresp)));
    if (master.write_accept_cycle != master.read_accept_cycle)
      fail($sformatf("%s write accepted in cycle %0d and read in cycle %0d, presented together", what,
                     master.write_accept_cycle, master.read_accept_cycle));
  endfunction

  // ---------------------------------------------------------------------------
  // Overruns
  // ---------------------------------------------------------------------------

  // The short case's refinement is 10, so this shift asks for 1,030. Saturation leaves
  // 7 units (26 Hz), which neither the offset check nor the EVM band notices.
  localparam int CLAMP_SHIFT = 1020;

  task automatic run_overrun();
    longint close_cycle;
    longint windows;
    longint correlations;

    load_case("short");
    lmax4_setting = 1'b1;
    beam_mask_setting = 8'h01;
    max_cycles = 64'(samples.size()) * 17 + 150000;
    bring_up();
    load_banks();

    // BIN_FREQ below the banks' own bin frequencies, so that the refinement has to
    // make up more than its field holds and saturates at 1,023
    for (int b = 0; b < 6; b++) begin
      bin_freq[b] = bin_freq[b] - 16'(CLAMP_SHIFT);
      reg_write(BIN_FREQ0 + 16'(4 * b), {16'h0, bin_freq[b]});
    end
    configure_search();
    reg_write(IRQ_ENABLE, 32'h1);
    set_search(1'b1);
    start_stream();

    // spacings of 10, 15 and 16 cycles, then two of 10 in a row
    wait (stream_position >= 100);
    gap_override = 10;
    wait (stream_position >= 140);
    gap_override = 15;
    wait (stream_position >= 180);
    gap_override = 16;
    wait (stream_position >= 220);
    gap_override = 10;
    wait (stream_position >= 222);
    gap_override = 10;
    wait (stream_position >= 260);
    if (bench_overruns != 4) fail($sformatf("the bench drove %0d overruns, expected 4", bench_overruns));
    reg_expect(IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS.OVERRUN");

    wait_record(0, 64'(samples.size()) * 17 + 40000);
    if (last_refinement != 1023)
      fail($sformatf("refinement %0d with BIN_FREQ %0d units low, expected the saturated 1023", last_refinement,
                     CLAMP_SHIFT));
    wait_core_cycles(2000);
    close_sweep_now(close_cycle);
    check_snapshot(close_cycle, -1, bench_overruns, windows, correlations);
    if (model.overruns != bench_overruns)
      fail($sformatf("model counts %0d overruns, the bench %0d", model.overruns, bench_overruns));
    check_all_found(1);
    stream_on = 1'b0;
    wait_core_cycles(100);
  endtask

  // ---------------------------------------------------------------------------
  // Low threshold and long spans: many reports, false peaks and a full trigger queue
  // ---------------------------------------------------------------------------

  // Replays the two-entry trigger queue: each peak arrives when its window completes, and
  // each record frees the decode chain for the oldest waiting peak. Records must come in
  // that order. Arrivals next to a record could go either way, and are refused.
  // What became of each peak of peak_log in the replay
  typedef enum int {PEAK_TAKEN, PEAK_WAITED, PEAK_WAITED_SECOND, PEAK_DROPPED} peak_fate_t;
  peak_fate_t peak_fate[$];
  longint replay_nearest;

  function automatic void replay_trigger_queue(output longint dropped, output bit busy);
    longint waiting[$];
    longint decoding_peak;
    int next_record;
    dropped = 0;
    busy = 1'b0;
    decoding_peak = -1;
    next_record = 0;
    peak_fate.delete();
    replay_nearest = -1;
    for (int p = 0; p <= peak_log.size(); p++) begin
      longint arrival;
      arrival = (p < peak_log.size()) ? peak_log[p].complete_cycle : 64'h7FFF_FFFF_FFFF_FFFF;
      if (p < peak_log.size()) begin
        foreach (record_cycle[r]) begin
          longint distance;
          distance = record_cycle[r] > arrival ? record_cycle[r] - arrival : arrival - record_cycle[r];
          if (replay_nearest < 0 || distance < replay_nearest) replay_nearest = distance;
        end
      end
      while (next_record < record_cycle.size() && record_cycle[next_record] <= arrival) begin
        if (record_cycle[next_record] - arrival > -100)
          fail($sformatf("peak of window %0d arrives %0d cycles before a record: queue order undecided",
                         peak_log[p].window, record_cycle[next_record] - arrival));
        if (!busy || record_peak[next_record] != decoding_peak)
          fail($sformatf("record %0d is for peak %0d, the queue was decoding peak %0d", next_record,
                         record_peak[next_record], decoding_peak));
        busy = 1'b0;
        if (waiting.size() > 0) begin
          decoding_peak = waiting.pop_front();
          busy = 1'b1;
        end
        next_record++;
      end
      if (p == peak_log.size()) break;
      if (next_record < record_cycle.size() && record_cycle[next_record] - arrival < 100)
        fail($sformatf("peak of window %0d arrives %0d cycles before a record: queue order undecided",
                       peak_log[p].window, record_cycle[next_record] - arrival));
      if (!busy) begin
        decoding_peak = p;
        busy = 1'b1;
        peak_fate.push_back(PEAK_TAKEN);
      end else if (waiting.size() < 2) begin
        peak_fate.push_back(waiting.size() == 0 ? PEAK_WAITED : PEAK_WAITED_SECOND);
        waiting.push_back(p);
      end else begin
        peak_fate.push_back(PEAK_DROPPED);
        dropped++;
        note($sformatf("peak of window %0d dropped, the trigger queue is full", peak_log[p].window));
      end
    end
    if (next_record != record_cycle.size()) fail("records left over after the trigger queue replay");
    if (replay_nearest >= 0) note($sformatf("trigger queue replay: the nearest record is %0d cycles from a peak", replay_nearest));
  endfunction

  // Each queued decode ends within one budget of the record before it, and the last peak
  // within one budget of the end of the stream. A whole budget without a record therefore
  // means the chain is idle or held by a peak whose symbols never arrive.
  task automatic wait_decodes_done();
    longint quiet_since;
    longint start;
    int seen;
    start = cycle;
    quiet_since = cycle;
    seen = records_seen;
    while (cycle - quiet_since <= DECODE_BUDGET && cycle - start < 3 * DECODE_BUDGET) begin
      wait_core_cycles(500);
      if (records_seen != seen) begin
        seen = records_seen;
        quiet_since = cycle;
      end
    end
  endtask

  // Roughly Gaussian, 590 rms, from four uniform draws
  function automatic logic [15:0] noise_component();
    int sum;
    sum = 0;
    repeat (4) sum += int'($urandom_range(1023, 0)) - 512;
    return 16'(sum);
  endfunction

  // Noise after the lmax8 case, for more false-peak decodes at L_max 8
  localparam int NOISE_SAMPLES = 50000;

  // With fill_queue clear, the run need not overflow the trigger queue, and IRQ_STATUS is
  // expected to show TRIGGER_DROP and CRC_FAIL only when a drop and a failed CRC occurred.
  // Noise samples appended to the case give false peaks far from any SSB.
  task automatic run_stress(string name, bit lmax4, bit fill_queue, int noise_samples = 0);
    longint close_cycle;
    longint windows;
    longint correlations;
    longint peaks_dropped;
    bit decoding;
    logic [31:0] events;

    load_case(name);
    repeat (noise_samples) samples.push_back({noise_component(), noise_component()});
    stress = 1'b1;
    threshold_setting = 16'h0040;
    span_setting = 64;
    sweep_period_setting = 38400;
    sweep_guard_setting = 64;
    lmax4_setting = lmax4;
    beam_mask_setting = 8'h0F;
    max_cycles = cycle + 64'(samples.size()) * 17 + 300000;
    peak_log.delete();
    record_peak.delete();
    record_cycle.delete();
    crc_failures = 0;
    bring_up();
    load_banks();
    configure_search();
    reg_write(IRQ_ENABLE, 32'h1);
    set_search(1'b1);
    start_stream();
    wait (stream_position >= samples.size());

    // A peak whose symbols run past the last sample holds the decode chain, which waits for them
    wait_decodes_done();
    foreach (model.trig_q[i]) peak_log.push_back(model.trig_q[i]);
    model.trig_q.delete();
    replay_trigger_queue(peaks_dropped, decoding);
    note($sformatf("%0d PSS reports, %0d peaks, %0d records, %0d peaks dropped", pss_beats, peak_log.size(),
                   records_seen, peaks_dropped));
    if (fill_queue && peaks_dropped == 0) fail("no peak was dropped, the trigger queue never filled");
    events = {27'h0, crc_failures > 0, 1'b1, peaks_dropped > 0, 2'b00};
    if (fill_queue) events = 32'h1C;
    reg_expect(IRQ_STATUS, events, 32'h1C, "IRQ_STATUS.TRIGGER_DROP, RECORD and CRC_FAIL");
    reg_expect(STATUS, decoding ? 32'h4 : 32'h0, 32'h4, "STATUS.DECODING at the end");
    close_sweep_now(close_cycle);
    check_snapshot(close_cycle, -1, 0, windows, correlations, peaks_dropped);
    foreach (truth[i])
      if (truth[i].found > 1) fail($sformatf("SSB %0d decoded %0d times", i, truth[i].found));
    stream_on = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // PBCH data near the decoding threshold
  // ---------------------------------------------------------------------------

  // The case sends its PBCH data 27 to 32 dB below the DMRS and the synchronization
  // signals, so the decoder works on LLRs of a few units and passes the CRC on only part
  // of the SSBs. Each record must still equal the decode model bit for bit. Against the
  // truth it is held only to what the strong signals carry, and to its payload's
  // half-frame bit when the CRC passed.
  bit weak_data = 1'b0;
  int weak_records = 0;
  int weak_passes = 0;

  // Truth checks of a record of the weak case, which replace the usual ones
  function automatic bit weak_record(int best, logic [63:0] rec);
    int offset;
    real true_offset;

    if (!weak_data) return 1'b0;
    weak_records++;
    if (rec[60:51] != 10'(truth[best].nid))
      fail($sformatf("SSB %0d: N_ID %0d, expected %0d", best, rec[60:51], truth[best].nid));
    if (rec[63:61] != 3'(truth[best].i_ssb))
      fail($sformatf("SSB %0d: i_SSB %0d, expected %0d", best, rec[63:61], truth[best].i_ssb));
    if (!rec[0]) fail($sformatf("SSB %0d: SSS not found", best));
    if (rec[50]) begin
      weak_passes++;
      if (rec[1] != truth[best].n_hf[0])
        fail($sformatf("SSB %0d: n_hf %b with a passing CRC, expected %0d", best, rec[1], truth[best].n_hf));
    end
    offset = int'($signed(bin_freq[rec[25:23]])) + 16 * signed_field(rec >> 13, 10) + signed_field(rec >> 2, 11);
    true_offset = truth[best].freq_hz * 1048576.0 / 3840000.0;
    if (real'(offset) - true_offset > OFFSET_TOLERANCE || true_offset - real'(offset) > OFFSET_TOLERANCE)
      fail($sformatf("SSB %0d: offset %0d units, truth %0.1f units", best, offset, true_offset));
    return 1'b1;
  endfunction

  task automatic run_weak_pbch();
    longint start;

    load_case("weak_pbch");
    threshold_setting = 16'h0100;
    span_setting = 8;
    lmax4_setting = 1'b0;
    beam_mask_setting = 8'hFF;
    max_cycles = cycle + 64'(samples.size()) * 17 + 100000;
    weak_data = 1'b1;
    weak_records = 0;
    weak_passes = 0;
    bring_up();
    load_banks();
    configure_search();
    set_search(1'b1);
    start_stream();
    wait (stream_position >= samples.size());

    start = cycle;
    while (weak_records < truth.size() && cycle - start < DECODE_BUDGET) wait_core_cycles(100);
    check_all_found(1);
    note($sformatf("weak PBCH data: %0d records, %0d with a passing CRC", weak_records, weak_passes));
    if (weak_passes == 0 || weak_passes == weak_records)
      fail($sformatf("CRC passed on %0d of %0d SSBs: the case is not at the decoding threshold", weak_passes,
                     weak_records));
    weak_data = 1'b0;
    stream_on = 1'b0;
    wait_core_cycles(100);
  endtask

  // ---------------------------------------------------------------------------
  // Hypothesis steps at LANES = 3
  // ---------------------------------------------------------------------------

  task automatic run_lanes3();
    longint close_cycle;
    logic [31:0] status;
    int nid2;
    int step;

    load_case("short");
    nid2 = truth[0].nid % 3;
    lmax4_setting = 1'b1;
    beam_mask_setting = 8'h01;
    max_cycles = 64'(samples.size()) * 17 + 200000;
    bring_up();
    load_banks();
    configure_search();
    reg_write(IRQ_ENABLE, 32'h1);

    // steps advance with each closed sweep, 0 to 2 and back
    for (int n = 0; n <= 3 + nid2; n++) begin
      reg_expect(STATUS, (n % 3) << 4, 32'h00F0, $sformatf("STATUS search step after %0d sweeps", n));
      if (n < 3 + nid2) begin
        close_sweep_now(close_cycle);
      end
    end
    step = (3 + nid2) % 3;
    model.set_step(step);
    note($sformatf("searching in step %0d for N_ID2 %0d", step, nid2));
    set_search(1'b1);
    start_stream();
    wait_record(0, 64'(samples.size()) * 17 + 40000);
    wait_core_cycles(2000);
    begin
      longint windows;
      longint correlations;
      close_sweep_now(close_cycle);
      check_snapshot(close_cycle, -1, 0, windows, correlations);
      $display("FIGURE hyp_per_window %0d", windows > 0 ? correlations / windows : 0);
    end
    check_all_found(1);
    reg_read(STATUS, status);
    if (status[7:4] !== 4'((step + 1) % 3)) fail($sformatf("STATUS %h: step after the last sweep", status));
    stream_on = 1'b0;
    wait_core_cycles(100);
  endtask

  // ---------------------------------------------------------------------------
  // EVM at the four PSS phases
  // ---------------------------------------------------------------------------

  // Accuracy of the EVM code as PBCH decoding (Re-encoding and EVM) documents it. Without
  // noise the code has a floor of 2 to 9 at every PSS timing. With white noise the mean
  // code is about 1.13 times the injected EVM with that floor in quadrature. One SSB is
  // held to that factor within 15% either way, for the spread of its own channel estimate,
  // and to one code more on either side for the code's steps. The mean of a case's SSBs
  // is held to the documented range of its level within one code.
  localparam real EVM_FACTOR = 1.13;
  localparam real EVM_SPREAD = 1.15;
  localparam real EVM_FLOOR_LOW = 2.0;
  localparam real EVM_FLOOR_HIGH = 9.0;

  // One case of four SSBs back to back, at PSS phases 0 to 3, with injected_pct of white
  // noise (0 for none) and the documented mean range of that level
  task automatic run_evm_case(string name, real injected_pct, int mean_low, int mean_high);
    longint start;
    real sum;
    real mean;
    int count;

    load_case(name);
    threshold_setting = 16'h0100;
    span_setting = 8;
    lmax4_setting = 1'b1;
    beam_mask_setting = 8'h0F;
    max_cycles = cycle + 64'(samples.size()) * 17 + 100000;
    search_setting = 1'b0;
    bring_up();
    load_banks();
    configure_search();
    set_search(1'b1);
    start_stream();
    wait (stream_position >= samples.size());
    start = cycle;
    while (!every_ssb_found() && cycle - start < DECODE_BUDGET) wait_core_cycles(100);
    check_all_found(1);

    sum = 0.0;
    count = 0;
    foreach (truth[i]) begin
      real expected;
      real low;
      real high;
      if (truth[i].evm_code < 0) continue;
      if (injected_pct == 0.0) begin
        low = EVM_FLOOR_LOW;
        high = EVM_FLOOR_HIGH;
      end else begin
        expected = 10.24 * EVM_FACTOR * injected_pct;
        low = $sqrt(expected * expected / (EVM_SPREAD * EVM_SPREAD) + EVM_FLOOR_LOW * EVM_FLOOR_LOW) - 1.0;
        high = $sqrt(expected * expected * EVM_SPREAD * EVM_SPREAD + EVM_FLOOR_HIGH * EVM_FLOOR_HIGH) + 1.0;
      end
      note($sformatf("%s SSB %0d (PSS phase %0d): EVM code %0d, expected %0.1f to %0.1f", name, i,
                     (truth[i].index + 550) % 4, truth[i].evm_code, low, high));
      if (real'(truth[i].evm_code) < low || real'(truth[i].evm_code) > high)
        fail($sformatf("%s SSB %0d: EVM code %0d, expected %0.1f to %0.1f for %0.0f%% injected", name, i,
                       truth[i].evm_code, low, high, injected_pct));
      sum += real'(truth[i].evm_code);
      count++;
    end
    mean = count > 0 ? sum / real'(count) : 0.0;
    note($sformatf("%s: mean EVM code %0.2f of %0d SSBs", name, mean, count));
    if (count > 0 && (mean < real'(mean_low - 1) || mean > real'(mean_high + 1)))
      fail($sformatf("%s: mean EVM code %0.2f, expected %0d to %0d", name, mean, mean_low - 1, mean_high + 1));
    stream_on = 1'b0;
    wait_core_cycles(100);
  endtask

  // ---------------------------------------------------------------------------
  // Zero sums in the frequency measurement
  // ---------------------------------------------------------------------------

  // Coarse refinement for a cyclic-prefix sum of zero, whose phase is 0 (FFT unit,
  // Coarse refinement and CORDIC precision)
  function automatic int silent_prefix_refinement(longint start_increment);
    longint d;
    longint value;
    d = (-256 * (start_increment & 20'hFFFFF)) & 20'hFFFFF;
    if (d >= 524288) d -= 1048576;
    value = (d + 128) >>> 8;
    if (value > 1023) value = 1023;
    if (value < -1024) value = -1024;
    return int'(value);
  endfunction

  // The record of a peak whose cyclic-prefix sum and fine-correction sum are both zero
  function automatic void check_silent_decode(string what, int residual);
    int refinement;
    int expected;
    longint start_increment;
    refinement = signed_field(last_record >> 2, 11);
    if (decoder.coarse_i != 0.0 || decoder.coarse_q != 0.0 || last_sync.q_i != 0 || last_sync.q_q != 0)
      fail($sformatf("%s: cyclic-prefix sum (%0.0f, %0.0f) and fine sum (%0d, %0d), both should be zero", what,
                     decoder.coarse_i, decoder.coarse_q, last_sync.q_i, last_sync.q_q));
    start_increment = longint'($signed(bin_freq[last_record[25:23]])) + 16 * residual;
    expected = silent_prefix_refinement(start_increment);
    note($sformatf("%s: residual %0d, refinement %0d, expected %0d for i0 %0d", what,
                   signed_field(last_record >> 13, 10), refinement, expected, start_increment));
    if (refinement != expected)
      fail($sformatf("%s: refinement %0d, expected %0d from phase 0 with i0 = %0d", what, refinement, expected,
                     start_increment));
  endfunction

  // A burst of four full-scale samples in silence, with THRESHOLD 0 and SPAN 1, gives a
  // first peak whose window holds the burst in its last segment only, so s(0) to s(2) are
  // zero and z is zero. Its record must carry residual 0 and the refinement of phase 0,
  // since the silence also leaves the cyclic-prefix sum and symbol 2 at zero. Then the PSS
  // symbol of the short case followed by silence, with the usual settings, gives a
  // cyclic-prefix sum of zero beside a real residual.
  task automatic run_zero_sums();
    logic [31:0] burst[$];
    logic [31:0] pss[$];
    int seen;
    int pss_start;

    load_case("short");
    pss_start = int'(truth[0].index);
    for (int i = pss_start - 336; i < pss_start + 512; i++) pss.push_back(samples[i]);
    for (int i = 0; i < 3600; i++) burst.push_back((i >= 1000 && i < 1004) ? $urandom : 32'h0);
    truth.delete();
    samples = burst;
    stress = 1'b1;
    threshold_setting = 0;
    span_setting = 1;
    lmax4_setting = 1'b1;
    beam_mask_setting = 8'h01;
    max_cycles = cycle + 7000 * 17 + 150000;
    search_setting = 1'b0;
    bring_up();
    load_banks();
    configure_search();
    set_search(1'b1);
    start_stream();

    // the first peak, then the search stopped so that no other peak follows it
    while (model.trig_q.size() == 0) @(negedge clk_core);
    if (model.trig_q[0].seg[95:0] != 0 || model.trig_q[0].seg[127:96] == 0)
      fail($sformatf("burst: first peak in window %0d has segment sums %h, expected only s(3) nonzero",
                     model.trig_q[0].window, model.trig_q[0].seg));
    wait_core_cycles(100);
    set_search(1'b0);
    seen = records_seen;
    wait_record(seen, 64'(samples.size()) * 17 + DECODE_BUDGET);
    if (records_seen > seen) begin
      if (last_trig.seg[95:0] != 0) fail("burst: the record is not the first peak's");
      if (signed_field(last_record >> 13, 10) != 0)
        fail($sformatf("burst: residual %0d for z = 0, expected 0", signed_field(last_record >> 13, 10)));
      check_silent_decode("burst", 0);
    end
    wait (stream_position >= samples.size());
    model.trig_q.delete();
    model.trig_unknown_q.delete();

    // the PSS followed by digital silence
    threshold_setting = 16'h0100;
    span_setting = 8;
    configure_search();
    set_search(1'b1);
    samples = pss;
    repeat (2400) samples.push_back(32'h0);
    start_stream();
    seen = records_seen;
    wait_record(seen, 64'(samples.size()) * 17 + DECODE_BUDGET);
    if (records_seen > seen) check_silent_decode("PSS before silence", signed_field(last_record >> 13, 10));
    stress = 1'b0;
    stream_on = 1'b0;
    wait_core_cycles(100);
  endtask

  // ---------------------------------------------------------------------------
  // Alignment of the sweep timer after REALIGN
  // ---------------------------------------------------------------------------

  // The first peak after REALIGN aligns the timer whether it goes straight to the decode
  // chain, waits in the trigger queue or is dropped at a full queue (Register file details,
  // Sweeps and statistics): STATUS.ALIGNED rises with it, and the sweep closes at window
  // sample w + SWEEP_PERIOD - SWEEP_GUARD for a peak in window w. The stream is the SSB of
  // the short case followed by copies of its PSS symbol, one a symbol, so that each decode
  // holds the chain while the next peaks arrive: the SSB's peak is taken at once, the first
  // copy waits behind its decode, the third waits behind the second, and the fifth is
  // dropped. REALIGN is written after the close of the alignment before and after the
  // peak before the intended one.
  // SWEEP_PERIOD - SWEEP_GUARD is 48 to 64 windows, so that each close comes well before
  // the next of these peaks, at least 137 windows on, and SWEEP_PERIOD is over 500, so that
  // the timer does not close again before the next peak aligns it.
  localparam int REALIGN_COPIES = 6;

  task automatic run_realign();
    int target [4] = '{0, 1, 3, 5};
    peak_fate_t intended [4] = '{PEAK_TAKEN, PEAK_WAITED, PEAK_WAITED_SECOND, PEAK_DROPPED};
    longint aligned_window [4];
    longint close_window;
    longint close_cycle;
    longint realign_cycle;
    longint peaks_dropped;
    bit decoding;
    logic [31:0] status;
    logic [31:0] stream[$];
    int pss_start;
    int first_peak;

    load_case("short");
    pss_start = int'(truth[0].index);
    for (int i = 0; i < pss_start + 2156; i++) stream.push_back(samples[i]);
    repeat (REALIGN_COPIES)
      for (int i = pss_start - 36; i < pss_start + 512; i++) stream.push_back(samples[i]);
    for (int i = pss_start + 2156; i < samples.size(); i++) stream.push_back(samples[i]);
    samples = stream;
    truth.delete();
    stress = 1'b1;
    peak_log.delete();
    record_peak.delete();
    record_cycle.delete();
    threshold_setting = 256;
    span_setting = 1;
    sweep_guard_setting = 480 + int'($urandom_range(60, 0));
    sweep_period_setting = sweep_guard_setting + 48 + int'($urandom_range(16, 0));
    lmax4_setting = 1'b1;
    beam_mask_setting = 8'h01;
    max_cycles = cycle + 64'(samples.size()) * 17 + 150000;
    search_setting = 1'b0;
    bring_up();
    load_banks();
    configure_search();
    reg_write(IRQ_ENABLE, 32'h1);
    set_search(1'b1);
    start_stream();
    first_peak = 0;

    for (int k = 0; k < 4; k++) begin
      trigger_t peak;
      if (k > 0) begin
        wait_sweep(64'(sweep_period_setting) * 68 + 4000, close_cycle);
        if (close_cycle < 0) finish_run();
        check_close_timing(close_cycle, close_window);
        while (live_records.size() > 0 && live_records[0].cycle < close_cycle) void'(live_records.pop_front());
      end

      // REALIGN once the peak before the intended one has passed
      while (peak_log.size() + model.trig_q.size() < target[k]) @(negedge clk_core);
      wait_core_cycles(150);
      reg_write(CMD, CMD_REALIGN);
      realign_cycle = master.write_accept_cycle;
      reg_read(STATUS, status);
      if (status[3]) fail($sformatf("STATUS %h: still ALIGNED after REALIGN", status));

      // the first peak after the REALIGN
      while (peak_log.size() + model.trig_q.size() <= first_peak) @(negedge clk_core);
      peak = first_peak < peak_log.size() ? peak_log[first_peak] : model.trig_q[first_peak - peak_log.size()];
      while (peak.complete_cycle < realign_cycle + 100) begin
        first_peak++;
        while (peak_log.size() + model.trig_q.size() <= first_peak) @(negedge clk_core);
        peak = first_peak < peak_log.size() ? peak_log[first_peak] : model.trig_q[first_peak - peak_log.size()];
      end
      if (first_peak != target[k])
        fail($sformatf("REALIGN %0d: first peak after it is peak %0d, expected peak %0d", k, first_peak, target[k]));
      aligned_window[k] = peak.window;
      close_window = peak.window + sweep_period_setting - sweep_guard_setting;
      wait_core_cycles(300);
      reg_read(STATUS, status);
      if (!status[3])
        fail($sformatf("STATUS %h: not ALIGNED after the peak in window %0d following REALIGN %0d", status,
                       peak.window, k));
      note($sformatf("REALIGN %0d: peak %0d in window %0d aligns, sweep to close at window %0d", k, first_peak,
                     peak.window, close_window));
      first_peak++;
    end
    wait_sweep(64'(sweep_period_setting) * 68 + 4000, close_cycle);
    if (close_cycle < 0) finish_run();
    check_close_timing(close_cycle, close_window);

    // the queue as the records show it
    foreach (model.trig_q[i]) peak_log.push_back(model.trig_q[i]);
    model.trig_q.delete();
    replay_trigger_queue(peaks_dropped, decoding);
    for (int k = 0; k < 4; k++)
      if (target[k] >= peak_fate.size() || peak_fate[target[k]] != intended[k])
        fail($sformatf("REALIGN %0d: peak %0d was %s, expected %s", k, target[k],
                       target[k] < peak_fate.size() ? peak_fate[target[k]].name() : "not replayed",
                       intended[k].name()));
    stress = 1'b0;
    stream_on = 1'b0;
    wait_core_cycles(100);
  endtask

  // ---------------------------------------------------------------------------
  // Tests that follow a named test in its run
  // ---------------------------------------------------------------------------

  // Each runs in a process of its own, so that the build keeps its inlined tasks out of
  // the process that runs the named tests. A follow-on test brings the block up itself.
  typedef enum int {NO_FOLLOW, FOLLOW_EVM_CLEAN, FOLLOW_EVM_1, FOLLOW_EVM_3, FOLLOW_ZERO_SUMS, FOLLOW_REALIGN} follow_t;
  follow_t follow_run = NO_FOLLOW;

  task automatic follow(follow_t which);
    follow_run = which;
    wait (follow_run == NO_FOLLOW);
  endtask

  initial begin
    wait (follow_run == FOLLOW_EVM_CLEAN);
    run_evm_case("evm_lone_0", 0.0, 2, 9);
    run_evm_case("evm_loaded_0", 0.0, 2, 9);
    follow_run = NO_FOLLOW;
  end

  initial begin
    wait (follow_run == FOLLOW_EVM_1);
    run_evm_case("evm_lone_1", 1.0, 12, 13);
    run_evm_case("evm_loaded_1", 1.0, 12, 13);
    follow_run = NO_FOLLOW;
  end

  initial begin
    wait (follow_run == FOLLOW_EVM_3);
    run_evm_case("evm_lone_3", 3.0, 34, 37);
    follow_run = NO_FOLLOW;
  end

  initial begin
    wait (follow_run == FOLLOW_ZERO_SUMS);
    run_evm_case("evm_loaded_3", 3.0, 34, 37);
    run_zero_sums();
    follow_run = NO_FOLLOW;
  end

  initial begin
    wait (follow_run == FOLLOW_REALIGN);
    run_realign();
    follow_run = NO_FOLLOW;
  end

  // ---------------------------------------------------------------------------
  // End of a run
  // ---------------------------------------------------------------------------

  task automatic finish_run();
    int total;
    if (fwd_beats > 0) begin
      $display("FIGURE fwd_min_cycles %0d", fwd_min);
      $display("FIGURE fwd_max_cycles %0d", fwd_max);
    end
    if (pss_beats > 0) $display("FIGURE pss_cycles %0d", pss_max);
    note($sformatf("%0d samples forwarded, %0d PSS reports compared and %0d not, %0d records, %0d register transfers",
                   fwd_beats, pss_beats, pss_skipped, records_seen, master.transfers));
    note($sformatf("%0d records checked against the decode model", decoded_records));
`ifdef SSBV_TB_PROBES
    note($sformatf("%0d changes of the PBCH read register checked", pbch_read_changes));
    if (decoded_records > 0 && pbch_read_changes == 0) fail("the PBCH read register never changed");
`endif
    total = errors + protocol.errors;
    if (total == 0) begin
      $display("BENCH PASS");
      $finish;
      return;
    end
    if (errors == 0) first_error = protocol.first_error;
    $display("BENCH FAIL %0d errors in test %s, first: %s", total, test_name, first_error);
    $fatal(1, "test %s failed", test_name);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    note($sformatf("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns));

    case (test_name)
      "workload": run_sweep_case("sweep4", 1'b1, 1'b1);
      "offsets": run_sweep_case("offsets", 1'b1, 1'b0);
      "two_ssb": begin
        run_sweep_case("two_ssb", 1'b1, 1'b0);
        run_weak_pbch();
      end
      "halfframe": begin
        run_sweep_case("halfframe", 1'b1, 1'b0);
        run_sweep_case("faint", 1'b1, 1'b0);
        run_sweep_case("faint_estimate", 1'b1, 1'b0);
      end
      "lmax8": begin
        keep_sequence = 1'b1;
        run_sweep_case("lmax8", 1'b0, 1'b0);
        run_stress("lmax8", 1'b0, 1'b0, NOISE_SAMPLES);
      end
      "missing": run_missing();
      "resets": begin
        run_resets();
        follow(FOLLOW_REALIGN);
      end
      "reset_sweep": begin
        run_reset_sweep();
        follow(FOLLOW_EVM_CLEAN);
      end
      "phases": begin
        run_phases();
        follow(FOLLOW_EVM_1);
      end
      "regs": begin
        run_regs();
        follow(FOLLOW_EVM_3);
      end
      "overrun": begin
        run_overrun();
        follow(FOLLOW_ZERO_SUMS);
      end
      "stress": run_stress("sweep4", 1'b1, 1'b1);
      "lanes3": run_lanes3();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end
endmodule
