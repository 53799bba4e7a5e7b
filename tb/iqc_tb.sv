// Self-checking top-level testbench of iqc_top, played from the model's case files
`timescale 1ns / 1ps

module iqc_tb;

  // buffer sizes and limits
  localparam int LINE_DEPTH = 1 << 17;
  localparam int APB_DEPTH = 1 << 14;
  localparam int META_DEPTH = 8;
  localparam int MISMATCH_LIMIT = 8;
  localparam longint APB_WAIT_LIMIT = 256;
  localparam longint LATENCY_SEARCH = 64;

  // bench timing in ps
  localparam longint CLK_FIRST_EDGE = 1000;
  localparam longint APB_FIRST_EDGE = 3750;
  localparam longint APB_PERIOD = 10000;
  localparam longint APB_HIGH = 5000;
  localparam longint DRIVE_DELAY = 100;
  localparam longint SAMPLE_LEAD = 1;

  // case file words
  typedef struct packed {
    logic [0:0] unused;
    logic [15:0] count;
    logic rst_n;
    logic adc_valid;
    logic [127:0] adc_data;
    logic [128:0] tx_in;
  } stimulus_t;

  typedef struct packed {
    logic [2:0] unused;
    logic [15:0] count;
    logic care_valid;
    logic care_data;
    logic care_tx;
    logic eq_valid;
    logic [159:0] eq_data;
    logic [128:0] tx_out;
  } response_t;

  typedef struct packed {
    logic [3:0] op;
    logic [31:0] arg;
    logic [31:0] data;
  } apb_op_t;

  typedef struct packed {
    logic [31:0] pclk_edge;
    logic [31:0] data;
    logic [3:0] err;
  } apb_result_t;

  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_IDLE = 4'd3;
  localparam logic [3:0] OP_WAIT_CLK = 4'd4;
  localparam logic [3:0] OP_RESET = 4'd5;

  // design
  logic clk;
  logic rst_n;
  logic adc_valid;
  logic [127:0] adc_data;
  logic eq_valid;
  logic [159:0] eq_data;
  logic [128:0] tx_in;
  logic [128:0] tx_out;
  logic apb_pclk;
  logic apb_presetn;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  iqc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .adc_valid(adc_valid),
    .adc_data(adc_data),
    .eq_valid(eq_valid),
    .eq_data(eq_data),
    .tx_in(tx_in),
    .tx_out(tx_out),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case files
  stimulus_t stimulus [LINE_DEPTH];
  response_t responses [LINE_DEPTH];
  response_t reference [LINE_DEPTH];
  apb_op_t apb_ops [APB_DEPTH];
  apb_result_t apb_results [APB_DEPTH];
  logic [31:0] meta [META_DEPTH];

  // run settings
  string test_name;
  string cases_dir;
  string case_path;
  real period_ns;
  longint clk_period;
  longint clk_high;
  longint edge_total;
  bit workload;

  // scheduler
  longint now;
  longint clk_next;
  longint apb_next;
  longint watchdog_time;
  longint clk_edge;
  int clk_phase;
  longint apb_edge;
  int apb_phase;
  bit run_over;
  int mismatches;
  event never;

  // line cursors
  int stimulus_line;
  int stimulus_left;
  int response_line;
  int response_left;
  int reference_line;
  int reference_left;

  // history for the port checks
  logic [15:0] reset_history;
  logic [128:0] tx_history [3];
  logic [159:0] eq_data_previous;
  bit reset_seen;

  // APB master
  int op_line;
  apb_op_t op;
  longint op_start;
  bit apb_list_done;
  int transfer_count;
  longint apb_checked_from;
  logic next_presetn;
  logic next_psel;
  logic next_penable;
  logic next_pwrite;
  logic [15:0] next_paddr;
  logic [31:0] next_pwdata;

  // workload records, one entry a clk edge
  bit adc_valid_at [];
  bit reset_at [];
  bit eq_valid_at [];
  bit differs_at [];

  function automatic longint clk_edge_time(longint k);
    return CLK_FIRST_EDGE + k * clk_period;
  endfunction

  function automatic longint apb_edge_time(longint m);
    return APB_FIRST_EDGE + m * APB_PERIOD;
  endfunction

  function automatic longint event_time(longint edge_time, int phase, longint high);
    case (phase)
      0: return edge_time - SAMPLE_LEAD;
      1: return edge_time;
      2: return edge_time + DRIVE_DELAY;
      default: return edge_time + high;
    endcase
  endfunction

  task automatic wait_until(input longint target);
    if (target > now) #((target - now) * 1ps);
    now = target;
  endtask

  // A process runs on after $finish until it blocks, so the caller is parked
  // on an event that never comes.
  task automatic finish_fail(input string message);
    mismatches++;
    $display("BENCH FAIL %s: %s", test_name, message);
    $finish;
    @(never);
  endtask

  task automatic mismatch(input string message);
    mismatches++;
    $display("MISMATCH %s: %s", test_name, message);
    if (mismatches == 1) $display("BENCH FAIL");
    if (mismatches >= MISMATCH_LIMIT) finish_fail("stopped at the mismatch limit");
  endtask

  // Sum the counts of a compressed file and check that they cover the run
  function automatic string check_stimulus_lines();
    longint total = 0;
    for (int i = 0; i < LINE_DEPTH; i++) begin
      if (stimulus[i].count == 0) return total == edge_total ? "" : $sformatf("clk.hex covers %0d edges, meta.hex says %0d", total, edge_total);
      total += longint'(stimulus[i].count);
    end
    return "clk.hex is longer than the bench's buffer";
  endfunction

  function automatic string check_response_lines(input bit use_reference, input string name);
    longint total = 0;
    response_t word;
    for (int i = 0; i < LINE_DEPTH; i++) begin
      word = use_reference ? reference[i] : responses[i];
      if (word.count == 0) return total == edge_total ? "" : $sformatf("%s covers %0d edges, meta.hex says %0d", name, total, edge_total);
      total += longint'(word.count);
    end
    return $sformatf("%s is longer than the bench's buffer", name);
  endfunction

  // Read the case files into buffers cleared to an end marker
  task automatic load_cases();
    string problem;
    foreach (stimulus[i]) stimulus[i] = '0;
    foreach (responses[i]) responses[i] = '0;
    foreach (reference[i]) reference[i] = '0;
    foreach (apb_ops[i]) apb_ops[i] = '0;
    foreach (apb_results[i]) apb_results[i] = '1;
    foreach (meta[i]) meta[i] = '0;

    case_path = {cases_dir, "/", test_name, "/"};
    $readmemh({case_path, "meta.hex"}, meta);
    $readmemh({case_path, "clk.hex"}, stimulus);
    $readmemh({case_path, "expect.hex"}, responses);
    $readmemh({case_path, "apb.hex"}, apb_ops);
    $readmemh({case_path, "apb_expect.hex"}, apb_results);
    if (workload) $readmemh({case_path, "expect_ref.hex"}, reference);

    edge_total = longint'(meta[0]);
    if (edge_total == 0) finish_fail({"no run length in ", case_path, "meta.hex"});
    problem = check_stimulus_lines();
    if (problem != "") finish_fail(problem);
    problem = check_response_lines(0, "expect.hex");
    if (problem != "") finish_fail(problem);
    if (workload) begin
      problem = check_response_lines(1, "expect_ref.hex");
      if (problem != "") finish_fail(problem);
    end
    if (apb_results[APB_DEPTH-1].err != 4'hf) finish_fail("apb_expect.hex is longer than the bench's buffer");
    if (apb_ops[APB_DEPTH-1].op != OP_END) finish_fail("apb.hex is longer than the bench's buffer");
  endtask

  // clk domain inputs
  task automatic drive_stimulus();
    stimulus_t word;
    if (stimulus_left == 0) begin
      stimulus_line++;
      stimulus_left = int'(stimulus[stimulus_line].count);
    end
    word = stimulus[stimulus_line];
    stimulus_left--;

    rst_n = word.rst_n;
    adc_valid = word.adc_valid;
    adc_data = word.adc_data;
    tx_in = word.tx_in;

    reset_history = {reset_history[14:0], !word.rst_n};
    tx_history[2] = tx_history[1];
    tx_history[1] = tx_history[0];
    tx_history[0] = word.tx_in;
  endtask

  function automatic response_t next_response(inout int line, inout int left, input bit use_reference);
    response_t word;
    if (left == 0) begin
      line++;
      left = use_reference ? int'(reference[line].count) : int'(responses[line].count);
    end
    word = use_reference ? reference[line] : responses[line];
    left--;
    return word;
  endfunction

  // clk domain outputs, sampled just before edge k
  task automatic check_outputs(input longint k);
    response_t expected;
    response_t unperturbed;

    expected = next_response(response_line, response_left, 0);
    if (expected.care_valid && eq_valid !== expected.eq_valid)
      mismatch($sformatf("clk edge %0d, eq_valid expected %b, got %b", k, expected.eq_valid, eq_valid));
    if (expected.care_data && eq_data !== expected.eq_data)
      mismatch($sformatf("clk edge %0d, eq_data expected %h, got %h", k, expected.eq_data, eq_data));
    if (expected.care_tx && tx_out !== expected.tx_out)
      mismatch($sformatf("clk edge %0d, tx_out expected %h, got %h", k, expected.tx_out, tx_out));

    // A low rst_n line j puts the top and the tiles in reset at edge j+4, and no
    // new vector reaches eq_valid before sample j+15.
    if (|reset_history[14:5] && eq_valid !== 1'b0)
      mismatch($sformatf("clk edge %0d, eq_valid is %b during or just after a compute reset", k, eq_valid));

    // At the first reset edge the collectors still load what the tiles held,
    // while eq_valid clears, so the hold check skips the edges around a reset.
    if (reset_history[8]) reset_seen = 1;
    if (reset_seen && !(|reset_history[7:1]) && eq_valid === 1'b0 && eq_data !== eq_data_previous)
      mismatch($sformatf("clk edge %0d, eq_data changed in a bubble from %h to %h", k, eq_data_previous, eq_data));
    eq_data_previous = eq_data;

    if (k >= 2 && !$isunknown(tx_history[2]) && !$isunknown(tx_out) && tx_out !== tx_history[2])
      mismatch($sformatf("clk edge %0d, tx_out %h is not tx_in of two edges before, %h", k, tx_out, tx_history[2]));

    if (workload) begin
      unperturbed = next_response(reference_line, reference_left, 1);
      eq_valid_at[k] = eq_valid === 1'b1;
      differs_at[k] = eq_valid === 1'b1 && unperturbed.care_data && eq_data !== unperturbed.eq_data;
    end
  endtask

  // APB outputs, sampled just before edge m, and the master's next step
  task automatic apb_sample(input longint m);
    apb_result_t expected;
    bit in_access;
    bit op_over;

    in_access = (op.op == OP_WRITE || op.op == OP_READ) && !apb_list_done && m >= op_start + 2;
    if (apb_checked_from >= 0 && m >= apb_checked_from) begin
      if (apb_pready === 1'b0 && (apb_prdata !== '0 || apb_pslverr !== 1'b0))
        mismatch($sformatf("apb_pclk edge %0d, apb_prdata %h and apb_pslverr %b while apb_pready is low", m, apb_prdata, apb_pslverr));
      if (apb_pready === 1'b1 && !in_access)
        mismatch($sformatf("apb_pclk edge %0d, apb_pready high outside an access phase", m));
    end

    op_over = m == 0;
    if (!apb_list_done && m > 0) begin
      case (op.op)
        OP_WRITE, OP_READ: begin
          if (in_access && apb_pready === 1'b1) begin
            expected = apb_results[transfer_count];
            if (expected.err == 4'hf)
              finish_fail($sformatf("apb_expect.hex ends before transfer %0d", transfer_count));
            if (longint'(expected.pclk_edge) != m || expected.data !== apb_prdata || expected.err !== {3'b000, apb_pslverr})
              mismatch($sformatf("transfer %0d (%s 0x%04h), expected edge %0d data %h err %0d, got edge %0d data %h err %b",
                                 transfer_count, op.op == OP_WRITE ? "write" : "read", op.arg[15:0],
                                 expected.pclk_edge, expected.data, expected.err, m, apb_prdata, apb_pslverr));
            transfer_count++;
            op_over = 1;
          end else if (m - op_start > APB_WAIT_LIMIT) begin
            finish_fail($sformatf("transfer %0d (0x%04h) has waited %0d apb_pclk edges", transfer_count, op.arg[15:0], m - op_start));
          end else if (m == op_start + 1) begin
            next_penable = 1;
          end
        end
        OP_IDLE: op_over = m >= op_start + longint'(op.arg);
        OP_WAIT_CLK: op_over = m >= op_start + 1 && apb_edge_time(m) > clk_edge_time(longint'(op.arg));
        OP_RESET: begin
          op_over = m >= op_start + longint'(op.arg);
          if (op_over && apb_checked_from < 0) apb_checked_from = m + 3;
        end
        default: ;
      endcase
    end

    // start the following operations, several if some take no edge
    while (op_over && !apb_list_done) begin
      op = apb_ops[op_line];
      op_line++;
      op_start = m;
      next_presetn = op.op != OP_RESET;
      next_psel = 0;
      next_penable = 0;
      op_over = 0;
      case (op.op)
        OP_END: apb_list_done = 1;
        OP_WRITE, OP_READ: begin
          next_psel = 1;
          next_pwrite = op.op == OP_WRITE;
          next_paddr = op.arg[15:0];
          next_pwdata = op.data;
        end
        OP_IDLE, OP_RESET: op_over = op.arg == 0;
        OP_WAIT_CLK: ;
        default: finish_fail($sformatf("apb.hex line %0d holds op %0d", op_line - 1, op.op));
      endcase
    end
  endtask

  task automatic apb_drive();
    apb_presetn = next_presetn;
    apb_psel = next_psel;
    apb_penable = next_penable;
    apb_pwrite = next_pwrite;
    apb_paddr = next_paddr;
    apb_pwdata = next_pwdata;
  endtask

  // Latest line before 'limit' with rst_n low, or -1
  function automatic longint last_reset_before(input longint limit);
    for (longint a = limit - 1; a >= 0; a--)
      if (reset_at[a]) return a;
    return -1;
  endfunction

  // Eight symbols for every valid output vector over the steady window
  task automatic report_throughput();
    longint first = longint'(meta[1]);
    longint last = longint'(meta[2]);
    longint vectors = 0;
    if (last < first || last >= edge_total) finish_fail($sformatf("meta.hex steady window %0d to %0d", first, last));
    for (longint s = first; s <= last; s++)
      vectors += eq_valid_at[s];
    $display("FIGURE symbols_per_cycle %0.3f", 8.0 * vectors / (last - first + 1));
  endtask

  // The forward delay d maps adc_valid onto eq_valid: the output sampled before
  // edge s belongs to the input of edge s - d, from the first output after the
  // last reset on. A bubble or the end of traffic leaves one d. Steady traffic to
  // the end fits every d from 1 up to the true one, since the loaded flag hides
  // where the accepted traffic began. Returns the number of fitting delays.
  function automatic longint valid_delays(output longint largest);
    longint start;
    longint candidates = 0;
    bit fits;
    largest = 0;
    start = last_reset_before(edge_total) + 15;
    while (start < edge_total && !eq_valid_at[start]) start++;
    if (start >= edge_total) return 0;
    for (longint d = 1; d < LATENCY_SEARCH && d <= start; d++) begin
      fits = 1;
      for (longint s = start; s < edge_total && fits; s++)
        fits = eq_valid_at[s] == adc_valid_at[s - d];
      if (fits) begin
        candidates++;
        largest = d;
      end
    end
    return candidates;
  endfunction

  function automatic longint first_difference(input longint from);
    for (longint s = from; s < edge_total; s++)
      if (differs_at[s]) return s;
    return -1;
  endfunction

  // Vectors from a perturbed input to the first later output that differs
  // from the unperturbed reference, counted at the input
  task automatic measure_reach(input string path, input longint perturbed, input longint delay,
                               input longint region_start, input bit own_must_differ,
                               output longint count, output longint found);
    longint own = perturbed + delay;
    if (own >= edge_total) finish_fail($sformatf("the %s-path vector of edge %0d has no output in the run", path, perturbed));
    for (longint s = region_start; s < own; s++)
      if (differs_at[s])
        finish_fail($sformatf("the output at clk edge %0d differs from expect_ref.hex before the %s-path vector of edge %0d",
                              s, path, perturbed));
    if (own_must_differ && !differs_at[own])
      finish_fail($sformatf("the %s-path vector of edge %0d leaves its own output at clk edge %0d as in expect_ref.hex",
                            path, perturbed, own));
    found = first_difference(own + 1);
    if (found < 0) finish_fail($sformatf("no output after the %s-path vector of edge %0d differs from expect_ref.hex", path, perturbed));
    count = found - delay - perturbed;
  endtask

  task automatic report_loop_latency();
    longint phase_vector = longint'(meta[3]);
    longint coefficient_vector = longint'(meta[4]);
    longint candidates;
    longint largest;
    longint delay;
    longint phase_found;
    longint coefficient_found;
    longint phase_count;
    longint coefficient_count;
    longint region_start;

    if (phase_vector == 0 || coefficient_vector <= phase_vector) finish_fail("meta.hex holds no perturbed vectors");

    // With steady traffic the phase-path vector's own output, the first that
    // can differ from the reference, picks the delay among those that fit.
    candidates = valid_delays(largest);
    if (candidates == 1) begin
      delay = largest;
    end else if (candidates > 1 && candidates == largest) begin
      delay = first_difference(phase_vector + 1) - phase_vector;
      if (delay < 1 || delay > largest) finish_fail("steady traffic, and no output of the phase-path vector tells the forward latency");
    end else begin
      finish_fail("the forward latency cannot be measured from adc_valid and eq_valid");
    end
    $display("NOTE %s: forward latency %0d edges", test_name, delay - 1);

    measure_reach("phase", phase_vector, delay, 0, 1, phase_count, phase_found);
    $display("NOTE %s: phase path %0d cycles", test_name, phase_count);

    // The phase-path change stays in F and P, so the outputs can agree with the
    // reference again only after a compute reset.
    region_start = last_reset_before(coefficient_vector + delay) + 15;
    if (region_start <= phase_found) region_start = phase_found + 1;
    measure_reach("coefficient", coefficient_vector, delay, region_start, 0, coefficient_count, coefficient_found);
    coefficient_count += 3;

    $display("NOTE %s: coefficient path %0d cycles", test_name, coefficient_count);
    $display("FIGURE loop_latency_cycles %0d", phase_count > coefficient_count ? phase_count : coefficient_count);
  endtask

  task automatic finish_run();
    if (!apb_list_done)
      mismatch($sformatf("apb.hex not used up at the last clk edge, at line %0d", op_line - 1));
    else if (apb_results[transfer_count].err != 4'hf)
      mismatch($sformatf("apb_expect.hex holds more than the %0d transfers of apb.hex", transfer_count));
    if (workload && mismatches == 0) begin
      report_throughput();
      report_loop_latency();
    end
    if (mismatches == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d mismatches", test_name, mismatches);
    $finish;
  endtask

  initial begin
    clk = 0;
    apb_pclk = 0;
    rst_n = 0;
    adc_valid = 0;
    adc_data = '0;
    tx_in = '0;
    apb_presetn = 1;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 0;
    scan_in = '0;

    now = 0;
    mismatches = 0;
    run_over = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      finish_fail("no +test=RUN given");
    end
    if (!$value$plusargs("cases_dir=%s", cases_dir)) cases_dir = "tests/cases";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    clk_period = longint'(period_ns * 1000.0);
    clk_high = clk_period / 2;
    if (clk_period <= 2 * DRIVE_DELAY) finish_fail($sformatf("period %0d ps too short for the bench timing", clk_period));
    workload = test_name == "workload";
    load_cases();

    if (workload) begin
      adc_valid_at = new[int'(edge_total)];
      reset_at = new[int'(edge_total)];
      eq_valid_at = new[int'(edge_total)];
      differs_at = new[int'(edge_total)];
    end

    // watchdog
    watchdog_time = clk_edge_time(edge_total + 16) + 2 * APB_PERIOD;
    fork
      begin
        #(watchdog_time * 1ps);
        finish_fail("watchdog");
      end
    join_none

    stimulus_line = 0;
    stimulus_left = int'(stimulus[0].count);
    response_line = 0;
    response_left = int'(responses[0].count);
    reference_line = 0;
    reference_left = int'(reference[0].count);
    reset_history = '0;
    foreach (tx_history[i]) tx_history[i] = '0;
    eq_data_previous = '0;
    reset_seen = 0;

    op_line = 0;
    op = '0;
    op_start = 0;
    apb_list_done = 0;
    transfer_count = 0;
    apb_checked_from = -1;
    next_presetn = 1;
    next_psel = 0;
    next_penable = 0;
    next_pwrite = 0;
    next_paddr = '0;
    next_pwdata = '0;

    // line 0 holds until edge 0
    drive_stimulus();
    if (workload) begin
      adc_valid_at[0] = stimulus[0].adc_valid;
      reset_at[0] = !stimulus[0].rst_n;
    end

    // Both clocks run from this one process, so that coincident edges rise in
    // the same time step with no evaluation of the design between them.
    clk_edge = 0;
    clk_phase = 0;
    apb_edge = 0;
    apb_phase = 0;
    while (!run_over) begin
      clk_next = event_time(clk_edge_time(clk_edge), clk_phase, clk_high);
      apb_next = event_time(apb_edge_time(apb_edge), apb_phase, APB_HIGH);
      wait_until(clk_next < apb_next ? clk_next : apb_next);

      if (clk_next == now) begin
        case (clk_phase)
          0: check_outputs(clk_edge);
          1: clk = 1;
          2: begin
            if (clk_edge + 1 == edge_total) begin
              run_over = 1;
            end else begin
              drive_stimulus();
              if (workload) begin
                adc_valid_at[clk_edge + 1] = adc_valid;
                reset_at[clk_edge + 1] = !rst_n;
              end
            end
          end
          default: clk = 0;
        endcase
        clk_phase = (clk_phase + 1) % 4;
        if (clk_phase == 0) clk_edge++;
      end

      if (apb_next == now && !run_over) begin
        case (apb_phase)
          0: apb_sample(apb_edge);
          1: apb_pclk = 1;
          2: apb_drive();
          default: apb_pclk = 0;
        endcase
        apb_phase = (apb_phase + 1) % 4;
        if (apb_phase == 0) apb_edge++;
      end
    end

    finish_run();
  end

endmodule
