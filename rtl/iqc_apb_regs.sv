// APB register file in the apb_pclk domain.
// Accesses are decided at the edges where the bus is in its access phase and
// pready is low. Settings reach the compute side only through the settings
// transfer, which carries every register at once, and memory windows through
// the memory transfer, so writes wait while a transfer is busy and window reads
// wait for the previous acknowledge to drop. Each transfer flips its tag, and
// only the acknowledge line of that tag completes it, so an acknowledge that a
// compute reset made the clk side repeat for the last transfer is never taken
// for the next one.
module iqc_apb_regs
  import iqc_pkg::*;
(
  input  logic                      apb_pclk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // bus
  input  logic                      apb_psel,
  input  logic                      apb_penable,
  input  logic                      apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]               apb_paddr,
  input  logic [31:0]               apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]               apb_prdata,
  output logic                      apb_pready,
  output logic                      apb_pslverr,

  // settings transfer
  output logic                      req,
  output logic                      req_tag,
  input  logic [1:0]                ack,
  output logic [14:0]               ctrl,
  output logic [15:0]               hist_interval,
  output logic [NCO_W-1:0]          freq_init,
  output logic [4*TAPS*COEF_W-1:0]  tap_init,
  output logic [2:0]                command,

  // memory transfer
  output logic                      mem_req,
  output logic                      mem_tag,
  input  logic [1:0]                mem_ack,
  output logic                      mem_history,
  output logic                      mem_pointer,
  output logic [8:0]                mem_word,
  output logic [2:0]                mem_slice,
  input  logic [31:0]               mem_data,

  // compute-side status
  input  logic                      loaded,
  input  logic                      capture_busy,
  input  logic                      capture_done,
  input  logic                      history_frozen
);

  localparam int TAP_COUNT = 4 * TAPS;
  localparam logic [31:0] ID = 32'h4951_0000 + 32'(TAPS);

  logic [13:0] word;
  logic        hit_id;
  logic        hit_ctrl;
  logic        hit_hist_interval;
  logic        hit_freq_init;
  logic        hit_command;
  logic        hit_status;
  logic        hit_tap_init;
  logic        hit_capture;
  logic        hit_history;
  logic        hit_hist_ptr;
  logic        hit_window;
  logic        hit_control_bank;
  logic        hit_readable;

  logic [1:0]  ack_sync;
  logic [1:0]  mem_ack_sync;
  logic        ack_own;
  logic        mem_ack_own;
  logic        loaded_sync;
  logic        capture_busy_sync;
  logic        capture_done_sync;
  logic        frozen_sync;

  logic        busy;
  logic        access;
  logic        command_started;
  logic        command_refuse;
  logic        command_start;
  logic        command_done;
  logic        auto_start;
  logic [1:0]  reset_age;
  logic        window_read;
  logic        window_refuse;
  logic        window_start;
  logic        window_done;
  logic        setting_write;
  logic        setting_done;
  logic        plain_read;
  logic        bad_access;
  logic        error;
  logic        complete;
  logic [31:0] read_value;
  logic        control_clk;
  logic        tap_clk;

  logic [3:0]  mode;
  logic [2:0]  mu;
  logic [2:0]  kp;
  logic [2:0]  ki;
  logic [TAP_COUNT-1:0][COEF_W-1:0] tap_value;

  // address decode, bits 1:0 ignored
  assign word = apb_paddr[15:2];
  assign hit_id = word == 14'h0000;
  assign hit_ctrl = word == 14'h0001;
  assign hit_hist_interval = word == 14'h0002;
  assign hit_freq_init = word == 14'h0003;
  assign hit_command = word == 14'h0004;
  assign hit_status = word == 14'h0005;
  assign hit_tap_init = (word[13:6] == 8'h01) & (word[5:0] < 6'(TAP_COUNT));
  assign hit_capture = word[13:11] == 3'b010;
  assign hit_history = word[13:9] == 5'b10000;
  assign hit_hist_ptr = word == 14'h2200;
  assign hit_window = hit_capture | hit_history | hit_hist_ptr;
  assign hit_control_bank = hit_ctrl | hit_hist_interval | hit_freq_init;
  assign hit_readable = hit_id | hit_control_bank | hit_command | hit_status | hit_tap_init;

  // synchronizers from the compute side
  iqc_sync u_ack0_sync (
    .clk      (apb_pclk),
    .rst_n    (rst_n),
    .async_in (ack[0]),
    .sync_out (ack_sync[0])
  );

  iqc_sync u_ack1_sync (
    .clk      (apb_pclk),
    .rst_n    (rst_n),
    .async_in (ack[1]),
    .sync_out (ack_sync[1])
  );

  iqc_sync u_mem_ack0_sync (
    .clk      (apb_pclk),
    .rst_n    (rst_n),
    .async_in (mem_ack[0]),
    .sync_out (mem_ack_sync[0])
  );

  iqc_sync u_mem_ack1_sync (
    .clk      (apb_pclk),
    .rst_n    (rst_n),
    .async_in (mem_ack[1]),
    .sync_out (mem_ack_sync[1])
  );

  iqc_sync u_loaded_sync (
    .clk      (apb_pclk),
    .rst_n    (rst_n),
    .async_in (loaded),
    .sync_out (loaded_sync)
  );

  iqc_sync u_capture_busy_sync (
    .clk      (apb_pclk),
    .rst_n    (rst_n),
    .async_in (capture_busy),
    .sync_out (capture_busy_sync)
  );

  iqc_sync u_capture_done_sync (
    .clk      (apb_pclk),
    .rst_n    (rst_n),
    .async_in (capture_done),
    .sync_out (capture_done_sync)
  );

  iqc_sync u_frozen_sync (
    .clk      (apb_pclk),
    .rst_n    (rst_n),
    .async_in (history_frozen),
    .sync_out (frozen_sync)
  );

  assign access = apb_psel & apb_penable & !apb_pready;
  assign busy = req | (|ack_sync);
  assign ack_own = ack_sync[req_tag];

  // COMMAND writes and the settings transfer
  assign command_refuse = access & apb_pwrite & hit_command & !command_started & !loaded_sync;
  assign command_start = access & apb_pwrite & hit_command & !command_started & loaded_sync & !busy;
  assign command_done = access & apb_pwrite & hit_command & command_started & ack_own;

  // After a compute reset the loaded flag is clear, and we repeat a transfer
  // without commands until it sets. The loaded synchronizer needs two edges
  // after our own reset before it shows the compute side.
  assign auto_start = !busy & !loaded_sync & reset_age[1];

  always_ff @(posedge apb_pclk) begin
    if (!rst_n) begin
      reset_age <= '0;
      req <= 1'b0;
      req_tag <= 1'b0;
      command_started <= 1'b0;
      command <= '0;
    end else begin
      reset_age <= {reset_age[0], 1'b1};
      if (req & ack_own) begin
        req <= 1'b0;
      end else if (command_start | auto_start) begin
        req <= 1'b1;
        req_tag <= !req_tag;
      end
      if (command_start) begin
        command_started <= 1'b1;
        command <= apb_pwdata[3:1];
      end else if (auto_start) begin
        command <= '0;
      end
      if (command_done) begin
        command_started <= 1'b0;
      end
    end
  end

  // window reads and the memory transfer
  assign window_read = access & !apb_pwrite & hit_window;
  assign window_refuse = window_read & !mem_req &
                         (!loaded_sync | (hit_capture & capture_busy_sync) | (!hit_capture & !frozen_sync));
  assign mem_ack_own = mem_ack_sync[mem_tag];
  assign window_start = window_read & !mem_req & !window_refuse & !(|mem_ack_sync);
  assign window_done = window_read & mem_req & mem_ack_own;

  always_ff @(posedge apb_pclk) begin
    if (!rst_n) begin
      mem_req <= 1'b0;
      mem_tag <= 1'b0;
    end else if (mem_req & mem_ack_own) begin
      mem_req <= 1'b0;
    end else if (window_start) begin
      mem_req <= 1'b1;
      mem_tag <= !mem_tag;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (window_start) begin
      mem_history <= !hit_capture;
      mem_pointer <= hit_hist_ptr;
      mem_word <= hit_capture ? word[10:2] : {3'b000, word[8:3]};
      mem_slice <= hit_capture ? {1'b0, word[1:0]} : word[2:0];
    end
  end

  // register writes wait while the transfer is busy
  assign setting_write = access & apb_pwrite & (hit_control_bank | hit_tap_init);
  assign setting_done = setting_write & !busy;

  iqc_clock_gate u_control_gate (
    .clk         (apb_pclk),
    .enable      ((setting_done & hit_control_bank) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      mode <= '0;
      mu <= '0;
      kp <= '0;
      ki <= '0;
      hist_interval <= '0;
      freq_init <= '0;
    end else begin
      if (hit_ctrl) begin
        mode <= apb_pwdata[3:0];
        mu <= apb_pwdata[6:4];
        kp <= apb_pwdata[10:8];
        ki <= apb_pwdata[14:12];
      end
      if (hit_hist_interval) begin
        hist_interval <= apb_pwdata[15:0];
      end
      if (hit_freq_init) begin
        freq_init <= apb_pwdata[NCO_W-1:0];
      end
    end
  end

  assign ctrl = {ki, 1'b0, kp, 1'b0, mu, mode};

  iqc_clock_gate u_tap_gate (
    .clk         (apb_pclk),
    .enable      ((setting_done & hit_tap_init) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  for (genvar i = 0; i < TAP_COUNT; i++) begin : gen_tap_init
    always_ff @(posedge tap_clk) begin
      if (!rst_n) begin
        tap_value[i] <= (i == 0) ? COEF_W'(1 << (COEF_W - 2)) : '0;
      end else if (word[5:0] == 6'(i)) begin
        tap_value[i] <= apb_pwdata[COEF_W-1:0];
      end
    end
  end

  assign tap_init = tap_value;

  // register reads
  assign plain_read = access & !apb_pwrite & hit_readable;

  always_comb begin
    read_value = '0;
    if (hit_id) begin
      read_value = ID;
    end
    if (hit_ctrl) begin
      read_value = 32'(ctrl);
    end
    if (hit_hist_interval) begin
      read_value = 32'(hist_interval);
    end
    if (hit_freq_init) begin
      read_value = 32'(freq_init);
    end
    if (hit_status) begin
      read_value = {27'd0, busy, frozen_sync, capture_done_sync, capture_busy_sync, loaded_sync};
    end
    if (hit_tap_init) begin
      read_value = 32'(tap_value[word[5:0]]);
    end
  end

  // bus response, set at the deciding edge and cleared at the next
  assign bad_access = access & (apb_pwrite ? !(hit_control_bank | hit_tap_init | hit_command) : !(hit_readable | hit_window));
  assign error = bad_access | command_refuse | window_refuse;
  assign complete = error | plain_read | setting_done | command_done | window_done;

  always_ff @(posedge apb_pclk) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= complete;
      apb_pslverr <= error;
      if (window_done) begin
        apb_prdata <= mem_data;
      end else if (plain_read) begin
        apb_prdata <= read_value;
      end else begin
        apb_prdata <= '0;
      end
    end
  end

endmodule
