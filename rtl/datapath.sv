// Core datapath: capture buffers, tap table, fold, sums and stream
module datapath #(
    parameter int TAPS = 4
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         tx_wr_en,
    input  logic [10:0]  tx_wr_word,
    input  logic [127:0] tx_wr_data,

    input  logic         obs_wr_en,
    input  logic [10:0]  obs_wr_index,
    input  logic [31:0]  obs_wr_data,

    input  logic         tap_wr_en,
    input  logic [5:0]   tap_wr_phase,
    input  logic [255:0] tap_wr_data,

    input  logic         pass_start,
    input  logic         pass_output,
    input  logic [19:0]  pass_phase,
    output logic         pass_first_read,
    output logic         fit_done,
    output logic         output_done,

    output logic [47:0]  sum_rr,
    output logic [47:0]  sum_pp,
    output logic [47:0]  sum_rp_re,
    output logic [47:0]  sum_rp_im,
    output logic [47:0]  sum_ry_re,
    output logic [47:0]  sum_ry_im,
    output logic [47:0]  sum_py_re,
    output logic [47:0]  sum_py_im,
    output logic [47:0]  sum_yy,
    output logic [11:0]  used_count,

    input  logic [17:0]  out_gain_i,
    input  logic [17:0]  out_gain_q,

    output logic [63:0]  m_axis_tdata,
    output logic         m_axis_tvalid,
    output logic         m_axis_tlast,
    input  logic         m_axis_tready
);

    logic         hold;
    logic         advance;
    logic         second_cycle;
    logic         output_mode;

    assign advance = !hold;

    // memories
    logic         tap_read;
    logic [5:0]   tap_phase;
    logic [255:0] tap_data;
    logic         tx_read;
    logic [10:0]  tx_word;
    logic [127:0] tx_data;
    logic         obs_read;
    logic [31:0]  obs_data;

    tx_buffer u_tx_buffer (
        .clk          (clk),
        .rst_n        (rst_n),
        .write_enable (tx_wr_en),
        .write_word   (tx_wr_word),
        .write_data   (tx_wr_data),
        .read_enable  (tx_read),
        .read_word    (tx_word),
        .read_data    (tx_data)
    );

    tap_table u_tap_table (
        .clk          (clk),
        .write_enable (tap_wr_en),
        .write_phase  (tap_wr_phase),
        .write_data   (tap_wr_data),
        .read_enable  (tap_read),
        .read_phase   (tap_phase),
        .read_data    (tap_data)
    );

    // fold
    logic               sample_valid;
    logic               sample_used;
    logic               sample_last;
    logic [10:0]        sample_index;
    logic signed [17:0] filter_i;
    logic signed [17:0] filter_q;

    fold_unit #(
        .TAPS (TAPS)
    ) u_fold (
        .clk             (clk),
        .rst_n           (rst_n),
        .advance         (advance),
        .pass_start      (pass_start),
        .pass_output     (pass_output),
        .pass_phase      (pass_phase),
        .pass_first_read (pass_first_read),
        .output_mode     (output_mode),
        .tap_read        (tap_read),
        .tap_phase       (tap_phase),
        .tap_data        (tap_data),
        .tx_read         (tx_read),
        .tx_word         (tx_word),
        .tx_data         (tx_data),
        .second_cycle    (second_cycle),
        .sample_valid    (sample_valid),
        .sample_used     (sample_used),
        .sample_last     (sample_last),
        .sample_index    (sample_index),
        .filter_i        (filter_i),
        .filter_q        (filter_q)
    );

    // The observed sample is read in the first cycle of the slot in which
    // its r leaves the fold, so it arrives together with r.
    assign obs_read = sample_valid && !second_cycle && advance;

    obs_buffer u_obs_buffer (
        .clk          (clk),
        .rst_n        (rst_n),
        .write_enable (obs_wr_en),
        .write_index  (obs_wr_index),
        .write_data   (obs_wr_data),
        .read_enable  (obs_read),
        .read_index   (sample_index),
        .read_data    (obs_data)
    );

    // sums
    logic [8:0][47:0] sums;
    logic             model_valid;
    logic             model_used;
    logic             model_last;
    logic [31:0]      model_obs;
    logic [3:0][1:0][36:0] model_products;

    fit_accumulators u_accum (
        .clk            (clk),
        .rst_n          (rst_n),
        .advance        (advance),
        .second_cycle   (second_cycle),
        .pass_start     (pass_start),
        .pass_output    (pass_output),
        .output_mode    (output_mode),
        .sample_valid   (sample_valid),
        .sample_used    (sample_used),
        .sample_last    (sample_last),
        .filter_i       (filter_i),
        .filter_q       (filter_q),
        .obs_data       (obs_data),
        .gain_i         (out_gain_i),
        .gain_q         (out_gain_q),
        .fit_done       (fit_done),
        .sums           (sums),
        .used_count     (used_count),
        .model_valid    (model_valid),
        .model_used     (model_used),
        .model_last     (model_last),
        .model_obs      (model_obs),
        .model_products (model_products)
    );

    assign sum_rr = sums[0];
    assign sum_pp = sums[1];
    assign sum_rp_re = sums[2];
    assign sum_rp_im = sums[3];
    assign sum_ry_re = sums[4];
    assign sum_ry_im = sums[5];
    assign sum_py_re = sums[6];
    assign sum_py_im = sums[7];
    assign sum_yy = sums[8];

    // stream
    stream_output u_stream (
        .clk            (clk),
        .rst_n          (rst_n),
        .advance        (advance),
        .second_cycle   (second_cycle),
        .output_mode    (output_mode),
        .model_valid    (model_valid),
        .model_used     (model_used),
        .model_last     (model_last),
        .model_obs      (model_obs),
        .model_products (model_products),
        .hold           (hold),
        .output_done    (output_done),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tready  (m_axis_tready)
    );

endmodule
