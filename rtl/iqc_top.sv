// PIPIRIMA-IQC top level.
// Eight lane tiles stand in two rows around the central strip, which holds the
// feeders, the gradient reduction, the tap accumulators, the loop filter and the
// NCO. The west column holds the capture and history RAMs with their control,
// the ring register, the TX output stage and the APB domain.
module iqc_top
  import iqc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // ADC and equalizer
  input  logic                         adc_valid,
  input  logic [LANES*2*ADC_W-1:0]     adc_data,
  output logic                         eq_valid,
  output logic [LANES*2*SMP_W-1:0]     eq_data,

  // TX bus
  input  logic [128:0]                 tx_in,
  output logic [128:0]                 tx_out,

  // APB
  input  logic                         apb_pclk,
  input  logic                         apb_presetn,
  input  logic                         apb_psel,
  input  logic                         apb_penable,
  input  logic                         apb_pwrite,
  input  logic [15:0]                  apb_paddr,
  input  logic [31:0]                  apb_pwdata,
  output logic [31:0]                  apb_prdata,
  output logic                         apb_pready,
  output logic                         apb_pslverr,

  // scan
  input  logic                         scan_en,
  input  logic [7:0]                   scan_in,
  output logic [7:0]                   scan_out
);


  // resets
  logic                                rst_sync_n;
  logic                                top_rst_stage;
  logic                                top_rst_n;
  logic                                apb_rst_n;
  logic [LANES-1:0]                    tile_rst_n;

  // feeders and collectors
  logic                                sample_valid;
  logic [LANES*2*ADC_W-1:0]            stage1_data;
  logic [LANES-1:0]                    smp_valid;
  logic [LANES-1:0][2*ADC_W-1:0]       smp_data;
  logic [LANES-1:0]                    out_valid;
  logic [LANES-1:0][2*SMP_W-1:0]       out_data;

  // neighbour ring
  logic [LANES-1:0][NBR_W-1:0]         nbr;
  logic [NBR_W-1:0]                    ring_out;

  // gradients and loop state
  logic [LANES-1:0]                    grd_valid;
  logic [LANES-1:0]                    grd_adapt;
  logic [LANES-1:0][GRD_W-1:0]         grd_terms;
  logic [LANES-1:0][PERR_W-1:0]        grd_perr;
  logic                                red_valid;
  logic                                red_adapt;
  logic [4*TAPS*ACC_W-1:0]             red_steps;
  logic [NCO_W-1:0]                    red_integral;
  logic [NCO_W-1:0]                    red_proportional;
  logic [TAP_W-1:0]                    tap_coef;
  logic [NCO_W-1:0]                    freq;
  logic [NCO_W-1:0]                    step;
  logic [NCO_W-1:0]                    phase;
  logic [LANES-1:0][PHASE_W-1:0]       phs_lane;

  // settings
  logic                                req;
  logic                                req_tag;
  logic [1:0]                          ack;
  logic [14:0]                         apb_ctrl;
  logic [15:0]                         apb_hist_interval;
  logic [NCO_W-1:0]                    apb_freq_init;
  logic [4*TAPS*COEF_W-1:0]            apb_tap_init;
  logic [2:0]                          apb_command;
  logic                                loaded;
  logic                                qam16;
  logic                                adapt;
  logic                                loop_on;
  logic                                freeze;
  logic [2:0]                          mu;
  logic [2:0]                          kp;
  logic [2:0]                          ki;
  logic [15:0]                         hist_interval;
  logic [NCO_W-1:0]                    freq_init;
  logic [4*TAPS*COEF_W-1:0]            tap_init;
  logic                                tap_load;
  logic                                freq_load;
  logic                                capture_start;

  // capture, history and memory reads
  logic                                capture_busy;
  logic                                capture_done;
  logic [LANES*2*ADC_W-1:0]            capture_data;
  logic                                history_frozen;
  logic [5:0]                          hist_pointer;
  logic [15:0]                         hist_seq_number;
  logic [255:0]                        history_data;
  logic                                mem_req;
  logic                                mem_tag;
  logic [1:0]                          mem_ack;
  logic                                mem_accept;
  logic                                mem_finish;
  logic                                mem_history;
  logic                                mem_pointer;
  logic [8:0]                          mem_word;
  logic [2:0]                          mem_slice;
  logic                                read_history;
  logic                                read_pointer;
  logic [2:0]                          read_slice;
  logic [31:0]                         mem_data;

  // scan
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0][1:0]               tile_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // Both resets are synchronized in their own domain. The compute reset takes
  // one more register beside each tile, and the tile registers it again at its
  // pin. The top's own logic takes the same two stages, so that the top and all
  // tiles enter and leave reset at one edge. Of what is in flight, only a
  // memory read whose acknowledge is set survives it (memory reads below).
  // The eight tile copies are kept apart in synthesis.
  iqc_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (rst_sync_n)
  );

  iqc_reset_sync u_apb_reset_sync (
    .clk         (apb_pclk),
    .rst_n_async (apb_presetn),
    .rst_n_sync  (apb_rst_n)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_tile_reset
    (* keep *)
    always_ff @(posedge clk) begin
      tile_rst_n[lane] <= rst_sync_n;
    end
  end

  always_ff @(posedge clk) begin
    top_rst_stage <= rst_sync_n;
    top_rst_n <= top_rst_stage;
  end

  // feeders and collectors
  iqc_feeder u_feeder (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .loaded       (loaded),
    .adc_valid    (adc_valid),
    .adc_data     (adc_data),
    .sample_valid (sample_valid),
    .stage1_data  (stage1_data),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .eq_valid     (eq_valid),
    .eq_data      (eq_data)
  );

  // lane tiles, north row 0 to 3 west to east, south row 4 to 7 east to west
  iqc_tile u_tile_0 (
    .clk       (clk),
    .rst_n     (tile_rst_n[0]),
    .smp_valid (smp_valid[0]),
    .smp_data  (smp_data[0]),
    .phs_lane  (phs_lane[0]),
    .tap_coef  (tap_coef),
    .cfg_qam16 (qam16),
    .cfg_adapt (adapt),
    .grd_valid (grd_valid[0]),
    .grd_adapt (grd_adapt[0]),
    .grd_terms (grd_terms[0]),
    .grd_perr  (grd_perr[0]),
    .out_valid (out_valid[0]),
    .out_data  (out_data[0]),
    .nbr_in    (ring_out),
    .nbr_out   (nbr[0]),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_out[0][0], scan_in[0]}),
    .scan_out  (tile_scan_out[0])
  );

  iqc_tile u_tile_1 (
    .clk       (clk),
    .rst_n     (tile_rst_n[1]),
    .smp_valid (smp_valid[1]),
    .smp_data  (smp_data[1]),
    .phs_lane  (phs_lane[1]),
    .tap_coef  (tap_coef),
    .cfg_qam16 (qam16),
    .cfg_adapt (adapt),
    .grd_valid (grd_valid[1]),
    .grd_adapt (grd_adapt[1]),
    .grd_terms (grd_terms[1]),
    .grd_perr  (grd_perr[1]),
    .out_valid (out_valid[1]),
    .out_data  (out_data[1]),
    .nbr_in    (nbr[0]),
    .nbr_out   (nbr[1]),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_out[1][0], scan_in[1]}),
    .scan_out  (tile_scan_out[1])
  );

  iqc_tile u_tile_2 (
    .clk       (clk),
    .rst_n     (tile_rst_n[2]),
    .smp_valid (smp_valid[2]),
    .smp_data  (smp_data[2]),
    .phs_lane  (phs_lane[2]),
    .tap_coef  (tap_coef),
    .cfg_qam16 (qam16),
    .cfg_adapt (adapt),
    .grd_valid (grd_valid[2]),
    .grd_adapt (grd_adapt[2]),
    .grd_terms (grd_terms[2]),
    .grd_perr  (grd_perr[2]),
    .out_valid (out_valid[2]),
    .out_data  (out_data[2]),
    .nbr_in    (nbr[1]),
    .nbr_out   (nbr[2]),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_out[2][0], scan_in[2]}),
    .scan_out  (tile_scan_out[2])
  );

  iqc_tile u_tile_3 (
    .clk       (clk),
    .rst_n     (tile_rst_n[3]),
    .smp_valid (smp_valid[3]),
    .smp_data  (smp_data[3]),
    .phs_lane  (phs_lane[3]),
    .tap_coef  (tap_coef),
    .cfg_qam16 (qam16),
    .cfg_adapt (adapt),
    .grd_valid (grd_valid[3]),
    .grd_adapt (grd_adapt[3]),
    .grd_terms (grd_terms[3]),
    .grd_perr  (grd_perr[3]),
    .out_valid (out_valid[3]),
    .out_data  (out_data[3]),
    .nbr_in    (nbr[2]),
    .nbr_out   (nbr[3]),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_out[3][0], scan_in[3]}),
    .scan_out  (tile_scan_out[3])
  );

  iqc_tile u_tile_4 (
    .clk       (clk),
    .rst_n     (tile_rst_n[4]),
    .smp_valid (smp_valid[4]),
    .smp_data  (smp_data[4]),
    .phs_lane  (phs_lane[4]),
    .tap_coef  (tap_coef),
    .cfg_qam16 (qam16),
    .cfg_adapt (adapt),
    .grd_valid (grd_valid[4]),
    .grd_adapt (grd_adapt[4]),
    .grd_terms (grd_terms[4]),
    .grd_perr  (grd_perr[4]),
    .out_valid (out_valid[4]),
    .out_data  (out_data[4]),
    .nbr_in    (nbr[3]),
    .nbr_out   (nbr[4]),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_out[4][0], scan_in[4]}),
    .scan_out  (tile_scan_out[4])
  );

  iqc_tile u_tile_5 (
    .clk       (clk),
    .rst_n     (tile_rst_n[5]),
    .smp_valid (smp_valid[5]),
    .smp_data  (smp_data[5]),
    .phs_lane  (phs_lane[5]),
    .tap_coef  (tap_coef),
    .cfg_qam16 (qam16),
    .cfg_adapt (adapt),
    .grd_valid (grd_valid[5]),
    .grd_adapt (grd_adapt[5]),
    .grd_terms (grd_terms[5]),
    .grd_perr  (grd_perr[5]),
    .out_valid (out_valid[5]),
    .out_data  (out_data[5]),
    .nbr_in    (nbr[4]),
    .nbr_out   (nbr[5]),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_out[5][0], scan_in[5]}),
    .scan_out  (tile_scan_out[5])
  );

  iqc_tile u_tile_6 (
    .clk       (clk),
    .rst_n     (tile_rst_n[6]),
    .smp_valid (smp_valid[6]),
    .smp_data  (smp_data[6]),
    .phs_lane  (phs_lane[6]),
    .tap_coef  (tap_coef),
    .cfg_qam16 (qam16),
    .cfg_adapt (adapt),
    .grd_valid (grd_valid[6]),
    .grd_adapt (grd_adapt[6]),
    .grd_terms (grd_terms[6]),
    .grd_perr  (grd_perr[6]),
    .out_valid (out_valid[6]),
    .out_data  (out_data[6]),
    .nbr_in    (nbr[5]),
    .nbr_out   (nbr[6]),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_out[6][0], scan_in[6]}),
    .scan_out  (tile_scan_out[6])
  );

  iqc_tile u_tile_7 (
    .clk       (clk),
    .rst_n     (tile_rst_n[7]),
    .smp_valid (smp_valid[7]),
    .smp_data  (smp_data[7]),
    .phs_lane  (phs_lane[7]),
    .tap_coef  (tap_coef),
    .cfg_qam16 (qam16),
    .cfg_adapt (adapt),
    .grd_valid (grd_valid[7]),
    .grd_adapt (grd_adapt[7]),
    .grd_terms (grd_terms[7]),
    .grd_perr  (grd_perr[7]),
    .out_valid (out_valid[7]),
    .out_data  (out_data[7]),
    .nbr_in    (nbr[6]),
    .nbr_out   (nbr[7]),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_out[7][0], scan_in[7]}),
    .scan_out  (tile_scan_out[7])
  );

  // ring from tile 7 back to tile 0
  iqc_ring u_ring (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .sample_valid (smp_valid[LANES-1]),
    .nbr_last     (nbr[LANES-1]),
    .nbr_first    (ring_out)
  );

  // carrier and adaptation loops
  iqc_reduce u_reduce (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .grd_valid    (grd_valid),
    .grd_adapt    (grd_adapt),
    .grd_terms    (grd_terms),
    .grd_perr     (grd_perr),
    .mu           (mu),
    .kp           (kp),
    .ki           (ki),
    .valid        (red_valid),
    .adapt        (red_adapt),
    .steps        (red_steps),
    .integral     (red_integral),
    .proportional (red_proportional)
  );

  iqc_tap_acc u_tap_acc (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .scan_en      (scan_en),
    .adapt        (red_adapt),
    .steps        (red_steps),
    .tap_load     (tap_load),
    .tap_init     (tap_init),
    .tap_coef     (tap_coef)
  );

  iqc_loop_filter u_loop_filter (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .valid        (red_valid),
    .integral     (red_integral),
    .proportional (red_proportional),
    .loop_on      (loop_on),
    .freq_load    (freq_load),
    .freq_init    (freq_init),
    .freq         (freq),
    .step         (step)
  );

  iqc_nco u_nco (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .sample_valid (sample_valid),
    .step         (step),
    .phase        (phase),
    .phs_lane     (phs_lane)
  );

  // settings
  iqc_apb_regs u_apb_regs (
    .apb_pclk       (apb_pclk),
    .rst_n          (apb_rst_n),
    .scan_en        (scan_en),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .req            (req),
    .req_tag        (req_tag),
    .ack            (ack),
    .ctrl           (apb_ctrl),
    .hist_interval  (apb_hist_interval),
    .freq_init      (apb_freq_init),
    .tap_init       (apb_tap_init),
    .command        (apb_command),
    .mem_req        (mem_req),
    .mem_tag        (mem_tag),
    .mem_ack        (mem_ack),
    .mem_history    (mem_history),
    .mem_pointer    (mem_pointer),
    .mem_word       (mem_word),
    .mem_slice      (mem_slice),
    .mem_data       (mem_data),
    .loaded         (loaded),
    .capture_busy   (capture_busy),
    .capture_done   (capture_done),
    .history_frozen (history_frozen)
  );

  iqc_settings u_settings (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .scan_en           (scan_en),
    .req               (req),
    .req_tag           (req_tag),
    .ack               (ack),
    .apb_ctrl          (apb_ctrl),
    .apb_hist_interval (apb_hist_interval),
    .apb_freq_init     (apb_freq_init),
    .apb_tap_init      (apb_tap_init),
    .apb_command       (apb_command),
    .loaded            (loaded),
    .qam16             (qam16),
    .adapt             (adapt),
    .loop_on           (loop_on),
    .freeze            (freeze),
    .mu                (mu),
    .kp                (kp),
    .ki                (ki),
    .hist_interval     (hist_interval),
    .freq_init         (freq_init),
    .tap_init          (tap_init),
    .tap_load          (tap_load),
    .freq_load         (freq_load),
    .capture_start     (capture_start)
  );

  // capture and history
  iqc_capture u_capture (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .start        (capture_start),
    .sample_valid (sample_valid),
    .stage1_data  (stage1_data),
    .busy         (capture_busy),
    .done         (capture_done),
    .read_start   (mem_accept & !mem_history),
    .read_word    (mem_word),
    .read_data    (capture_data)
  );

  iqc_history u_history (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .scan_en      (scan_en),
    .sample_valid (sample_valid),
    .interval     (hist_interval),
    .freeze       (freeze),
    .tap_coef     (tap_coef),
    .freq         (freq),
    .phase        (phase),
    .frozen       (history_frozen),
    .pointer      (hist_pointer),
    .seq_number   (hist_seq_number),
    .read_start   (mem_accept & mem_history & !mem_pointer),
    .read_word    (mem_word[5:0]),
    .read_data    (history_data)
  );

  // Memory reads for the APB windows. The request and the held address come
  // from the APB domain; the read data stays in its register while the
  // acknowledge is set, which is when the APB side samples it. A compute reset
  // keeps a set acknowledge until the request drops, so the register loads
  // once for each request and the APB side never takes it while it changes.
  iqc_handshake #(
    .KEEP_ACK (1'b1)
  ) u_mem_handshake (
    .clk       (clk),
    .rst_n     (top_rst_n),
    .req_async (mem_req),
    .tag_async (mem_tag),
    .accept    (mem_accept),
    .finish    (mem_finish),
    .ack       (mem_ack)
  );

  always_ff @(posedge clk) begin
    if (mem_accept) begin
      read_history <= mem_history;
      read_pointer <= mem_pointer;
      read_slice <= mem_slice;
    end
  end

  always_ff @(posedge clk) begin
    if (mem_finish) begin
      if (read_pointer) begin
        mem_data <= {hist_seq_number, 10'd0, hist_pointer};
      end else if (read_history) begin
        mem_data <= history_data[32*read_slice +: 32];
      end else begin
        mem_data <= capture_data[32*read_slice[1:0] +: 32];
      end
    end
  end

  // TX bus
  iqc_tx_pipe u_tx_pipe (
    .clk    (clk),
    .tx_in  (tx_in),
    .tx_out (tx_out)
  );

  // The flow stitches the top's own chain segments and rewires these outputs.
  assign scan_out = '0;

endmodule
