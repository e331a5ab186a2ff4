module pulse_registers
  import regmap_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              vpg_valid,
  input  logic              vpg_write,
  input  logic [13:0]       vpg_addr,
  input  logic [31:0]       vpg_wdata,
  output logic              vpg_ready,
  output logic              vpg_error,
  output logic [31:0]       vpg_rdata,

  output logic [15:0]       list_enable,
  output logic [15:0][3:0]  histogram_clear,
  output logic [15:0]       dump_command,
  output logic              count_clear,

  output logic [15:0]       polarity,
  output logic [15:0][1:0]  fast_length,
  output logic [15:0][3:0]  bl_shift,
  output logic [15:0][11:0] holdoff,
  output logic [15:0][15:0] threshold,
  output logic [15:0][3:0]  cfd_delay,
  output logic [15:0][7:0]  cfd_fraction,
  output logic [15:0][10:0] rise,
  output logic [15:0][10:0] flat,
  output logic [15:0][23:0] pole_zero,
  output logic [15:0][4:0]  energy_shift,
  output logic [15:0][16:0] gain,
  output logic [15:0][10:0] peak,
  output logic [15:0][10:0] pileup,
  output logic [15:0][15:0] pulse_threshold,
  output logic [15:0][11:0] bl_holdoff,
  output logic [15:0][15:0] bl_weight,
  output logic [15:0]       hist_pileup,

  input  logic [15:0][3:0]  clear_done,
  input  logic              settled,
  input  logic              peer_down,
  input  logic [15:0]       dump_request,
  input  logic [31:0]       written,
  input  logic [31:0]       refused,
  input  logic [31:0]       aborted,
  input  logic [31:0]       dumps,
  input  logic [31:0]       dumps_refused,

  output logic              status_valid,
  output logic [15:0]       status_addr,
  input  logic              status_ready,
  input  logic              status_error,
  input  logic [31:0]       status_data
);

  logic [4:0]  page;
  logic [8:0]  offset;
  logic [13:0] window_word;
  logic [3:0]  channel;
  logic        global_page;
  logic        window_page;
  logic        channel_page;
  logic        status_read;
  logic [3:0]  window_channel;

  assign page         = vpg_addr[13:9];
  assign offset       = vpg_addr[8:0];
  assign window_word  = vpg_addr - (14'(PULSE_PAGE * 512) + 14'(PULSE_WINDOW_BINS));
  assign channel      = page[3:0];
  assign global_page  = page == 5'(PULSE_PAGE);
  assign window_page  = window_word < 14'(PULSE_WINDOW_BINS_COUNT);
  assign channel_page = page[4];

  // status of the processing domain goes through the bridge: window bins, the
  // merge counts and the channel counts
  always_comb begin
    status_read = 1'b0;
    status_addr = '0;
    if (window_page) begin
      status_read = 1'b1;
      status_addr = {1'b1, window_channel, window_word[10:0]};
    end else if (global_page && (offset == PULSE_MERGED[8:0] || offset == PULSE_MERGE_LOST[8:0])) begin
      status_read = 1'b1;
      status_addr = {15'd0, offset == PULSE_MERGE_LOST[8:0]};
    end else if (channel_page && offset >= PULSE_CHANNEL_PULSES && offset <= PULSE_CHANNEL_QUEUE_LOST) begin
      status_read = 1'b1;
      status_addr = {9'd0, 1'b1, channel, 2'(offset - PULSE_CHANNEL_PULSES)};
    end
  end

  assign status_valid = vpg_valid && !vpg_write && status_read;

  // local registers answer one cycle after the request
  logic        local_ready;
  logic [31:0] local_data;
  logic        local_access;

  assign local_access = vpg_valid && !local_ready && !(status_read && !vpg_write);
  assign vpg_ready    = local_ready || status_ready;
  assign vpg_error    = status_ready && status_error;
  assign vpg_rdata    = local_ready ? local_data : status_data;

  function automatic logic [3:0] limit4(input logic [3:0] value, input logic [3:0] low);
    return value < low ? low : value;
  endfunction

  // The write is registered first, with its channel decoded one-hot, so the
  // enables and data reach the registers of all 16 channels from flops.
  localparam int FIELDS = 17;

  logic              write_global;
  logic [15:0]       write_channel;
  logic [FIELDS-1:0] write_field;
  logic [3:0]        write_number;
  logic [8:0]        write_offset;
  logic [26:0]       write_data;
  logic [3:0]        write_shift;
  logic [3:0]        write_delay;
  logic              write_refused;
  logic [FIELDS-1:0] field_select;
  logic              shaping_refused;

  assign shaping_refused = vpg_wdata[10:0] == '0 || 12'(vpg_wdata[10:0]) + 12'(vpg_wdata[26:16]) > 12'd1024;

  always_ff @(posedge clk)
    if (rst) begin
      write_global  <= 1'b0;
      write_channel <= '0;
    end else begin
      write_global  <= local_access && vpg_write && global_page;
      write_channel <= local_access && vpg_write && channel_page ? 16'd1 << channel : '0;
    end

  always_ff @(posedge clk) begin
    write_field   <= field_select;
    write_number  <= channel;
    write_offset  <= offset;
    write_data    <= vpg_wdata[26:0];
    write_shift   <= limit4(vpg_wdata[3:0], 4'd4);
    write_delay   <= limit4(vpg_wdata[3:0], 4'd1);
    write_refused <= shaping_refused;
  end

  always_comb begin
    field_select = '0;
    case (offset)
      PULSE_CHANNEL_POLARITY:        field_select[0]  = 1'b1;
      PULSE_CHANNEL_FAST_LENGTH:     field_select[1]  = 1'b1;
      PULSE_CHANNEL_BL_SHIFT:        field_select[2]  = 1'b1;
      PULSE_CHANNEL_HOLDOFF:         field_select[3]  = 1'b1;
      PULSE_CHANNEL_THRESHOLD:       field_select[4]  = 1'b1;
      PULSE_CHANNEL_CFD:             field_select[5]  = 1'b1;
      PULSE_CHANNEL_SHAPING:         field_select[6]  = 1'b1;
      PULSE_CHANNEL_POLE_ZERO:       field_select[7]  = 1'b1;
      PULSE_CHANNEL_ENERGY_SHIFT:    field_select[8]  = 1'b1;
      PULSE_CHANNEL_GAIN:            field_select[9]  = 1'b1;
      PULSE_CHANNEL_PEAK:            field_select[10] = 1'b1;
      PULSE_CHANNEL_PILEUP:          field_select[11] = 1'b1;
      PULSE_CHANNEL_PULSE_THRESHOLD: field_select[12] = 1'b1;
      PULSE_CHANNEL_BL_HOLDOFF:      field_select[13] = 1'b1;
      PULSE_CHANNEL_BL_WEIGHT:       field_select[14] = 1'b1;
      PULSE_CHANNEL_HISTOGRAM:       field_select[15] = 1'b1;
      PULSE_CHANNEL_REFUSAL:         field_select[16] = 1'b1;
      default: ;
    endcase
  end

  // global page
  assign dump_command = write_global && write_offset == PULSE_HISTOGRAM_DUMP[8:0] ? write_data[15:0] : '0;

  always_ff @(posedge clk)
    if (rst) begin
      list_enable     <= PULSE_LIST_MODE_RESET[15:0];
      window_channel  <= PULSE_WINDOW_RESET[3:0];
      histogram_clear <= '0;
      count_clear     <= 1'b0;
    end else begin
      if (write_global && write_offset == PULSE_HISTOGRAM_CLEAR[8:0])
        for (int c = 0; c < 16; c++)
          histogram_clear[c] <= histogram_clear[c] + 4'(write_data[c]);
      if (write_global)
        case (write_offset)
          PULSE_LIST_MODE[8:0]:       list_enable     <= write_data[15:0];
          PULSE_WINDOW[8:0]:          window_channel  <= write_data[3:0];
          PULSE_CONTROL[8:0]:         count_clear     <= count_clear ^ write_data[0];
          default: ;
        endcase
    end

  // channel settings
  logic [15:0] refusal;

  always_ff @(posedge clk)
    if (rst) begin
      refusal <= '0;
      for (int i = 0; i < 16; i++) begin
        polarity[i]        <= PULSE_CHANNEL_POLARITY_RESET[0];
        fast_length[i]     <= PULSE_CHANNEL_FAST_LENGTH_RESET[1:0];
        bl_shift[i]        <= PULSE_CHANNEL_BL_SHIFT_RESET[3:0];
        holdoff[i]         <= PULSE_CHANNEL_HOLDOFF_RESET[11:0];
        threshold[i]       <= PULSE_CHANNEL_THRESHOLD_RESET[15:0];
        cfd_delay[i]       <= PULSE_CHANNEL_CFD_RESET[3:0];
        cfd_fraction[i]    <= PULSE_CHANNEL_CFD_RESET[15:8];
        rise[i]            <= PULSE_CHANNEL_SHAPING_RESET[10:0];
        flat[i]            <= PULSE_CHANNEL_SHAPING_RESET[26:16];
        pole_zero[i]       <= PULSE_CHANNEL_POLE_ZERO_RESET[23:0];
        energy_shift[i]    <= PULSE_CHANNEL_ENERGY_SHIFT_RESET[4:0];
        gain[i]            <= PULSE_CHANNEL_GAIN_RESET[16:0];
        peak[i]            <= PULSE_CHANNEL_PEAK_RESET[10:0];
        pileup[i]          <= PULSE_CHANNEL_PILEUP_RESET[10:0];
        pulse_threshold[i] <= PULSE_CHANNEL_PULSE_THRESHOLD_RESET[15:0];
        bl_holdoff[i]      <= PULSE_CHANNEL_BL_HOLDOFF_RESET[11:0];
        bl_weight[i]       <= PULSE_CHANNEL_BL_WEIGHT_RESET[15:0];
        hist_pileup[i]     <= PULSE_CHANNEL_HISTOGRAM_RESET[0];
      end
    end else begin
      for (int i = 0; i < 16; i++)
        if (write_channel[i]) begin
          if (write_field[0])  polarity[i]        <= write_data[0];
          if (write_field[1])  fast_length[i]     <= write_data[1:0];
          if (write_field[2])  bl_shift[i]        <= write_shift;
          if (write_field[3])  holdoff[i]         <= write_data[11:0];
          if (write_field[4])  threshold[i]       <= write_data[15:0];
          if (write_field[5]) begin
            cfd_delay[i]    <= write_delay;
            cfd_fraction[i] <= write_data[15:8];
          end
          if (write_field[6]) begin
            if (write_refused) begin
              refusal[i] <= 1'b1;
            end else begin
              rise[i] <= write_data[10:0];
              flat[i] <= write_data[26:16];
            end
          end
          if (write_field[7])  pole_zero[i]       <= write_data[23:0];
          if (write_field[8])  energy_shift[i]    <= write_data[4:0];
          if (write_field[9])  gain[i]            <= write_data[16:0];
          if (write_field[10]) peak[i]            <= write_data[10:0];
          if (write_field[11]) pileup[i]          <= write_data[10:0];
          if (write_field[12]) pulse_threshold[i] <= write_data[15:0];
          if (write_field[13]) bl_holdoff[i]      <= write_data[11:0];
          if (write_field[14]) bl_weight[i]       <= write_data[15:0];
          if (write_field[15]) hist_pileup[i]     <= write_data[0];
          if (write_field[16] && write_data[0]) refusal[i] <= 1'b0;
        end
    end

  // Channel settings are read back from copies in distributed RAM, which is far
  // smaller than a 16-way select of the registers. A copy counts only once it
  // has been written, until then the reset value is read. The refusal count
  // lives there too and reads zero until the first refusal.
  localparam int COPIES = 16;

  logic [0:0]  polarity_copy   [16];
  logic [1:0]  fast_copy       [16];
  logic [3:0]  shift_copy      [16];
  logic [11:0] holdoff_copy    [16];
  logic [15:0] threshold_copy  [16];
  logic [11:0] cfd_copy        [16];
  logic [21:0] shaping_copy    [16];
  logic [23:0] pole_zero_copy  [16];
  logic [4:0]  energy_copy     [16];
  logic [16:0] gain_copy       [16];
  logic [10:0] peak_copy       [16];
  logic [10:0] pileup_copy     [16];
  logic [15:0] pulse_copy      [16];
  logic [11:0] bl_holdoff_copy [16];
  logic [15:0] bl_weight_copy  [16];
  logic [0:0]  histogram_copy  [16];
  logic [31:0] refusals_copy   [16];
  logic [15:0][COPIES:0] written_copy;
  logic [COPIES:0] known;
  logic        channel_write;
  logic        refusal_write;
  logic [31:0] refusals_before;
  logic [31:0] refusals_after;

  assign channel_write  = write_channel != '0;
  assign known          = written_copy[channel];
  assign refusal_write  = channel_write && write_field[6] && write_refused;
  assign refusals_after = refusals_before == '1 ? refusals_before : refusals_before + 1'b1;

  // The count is read in the cycle of the access and written back in the next.
  // Accesses are at least two cycles apart, so the read always sees the last
  // write.
  always_ff @(posedge clk)
    refusals_before <= known[COPIES] ? refusals_copy[channel] : '0;

  always_ff @(posedge clk)
    if (channel_write) begin
      if (write_field[0])  polarity_copy[write_number]   <= write_data[0];
      if (write_field[1])  fast_copy[write_number]       <= write_data[1:0];
      if (write_field[2])  shift_copy[write_number]      <= write_shift;
      if (write_field[3])  holdoff_copy[write_number]    <= write_data[11:0];
      if (write_field[4])  threshold_copy[write_number]  <= write_data[15:0];
      if (write_field[5])  cfd_copy[write_number]        <= {write_data[15:8], write_delay};
      if (write_field[6] && !write_refused)
        shaping_copy[write_number] <= {write_data[26:16], write_data[10:0]};
      if (write_field[7])  pole_zero_copy[write_number]  <= write_data[23:0];
      if (write_field[8])  energy_copy[write_number]     <= write_data[4:0];
      if (write_field[9])  gain_copy[write_number]       <= write_data[16:0];
      if (write_field[10]) peak_copy[write_number]       <= write_data[10:0];
      if (write_field[11]) pileup_copy[write_number]     <= write_data[10:0];
      if (write_field[12]) pulse_copy[write_number]      <= write_data[15:0];
      if (write_field[13]) bl_holdoff_copy[write_number] <= write_data[11:0];
      if (write_field[14]) bl_weight_copy[write_number]  <= write_data[15:0];
      if (write_field[15]) histogram_copy[write_number]  <= write_data[0];
      if (refusal_write)   refusals_copy[write_number]   <= refusals_after;
    end

  always_ff @(posedge clk)
    if (rst)
      written_copy <= '0;
    else if (channel_write)
      written_copy[write_number] <= written_copy[write_number]
                                    | {refusal_write, write_field[COPIES-1:7],
                                       write_field[6] && !write_refused, write_field[5:0]};

  // histogram status, a clear counts as running until its completion is seen
  logic [15:0] clearing;

  always_comb
    for (int c = 0; c < 16; c++)
      clearing[c] = histogram_clear[c] != clear_done[c] || !settled || peer_down;

  always_ff @(posedge clk)
    if (rst) begin
      local_ready <= 1'b0;
      local_data  <= '0;
    end else begin
      local_ready <= local_access;
      local_data  <= '0;
      if (local_access && !vpg_write) begin
        if (global_page)
          case (offset)
            PULSE_LIST_MODE[8:0]:        local_data <= 32'(list_enable);
            PULSE_WINDOW[8:0]:           local_data <= 32'(window_channel);
            PULSE_HISTOGRAM_STATUS[8:0]: local_data <= {dump_request, clearing};
            PULSE_WRITTEN[8:0]:          local_data <= written;
            PULSE_REFUSED[8:0]:          local_data <= refused;
            PULSE_ABORTED[8:0]:          local_data <= aborted;
            PULSE_DUMPS[8:0]:            local_data <= dumps;
            PULSE_DUMPS_REFUSED[8:0]:    local_data <= dumps_refused;
            default: ;
          endcase
        else if (channel_page)
          case (offset)
            PULSE_CHANNEL_POLARITY:
              local_data <= known[0] ? 32'(polarity_copy[channel]) : PULSE_CHANNEL_POLARITY_RESET;
            PULSE_CHANNEL_FAST_LENGTH:
              local_data <= known[1] ? 32'(fast_copy[channel]) : PULSE_CHANNEL_FAST_LENGTH_RESET;
            PULSE_CHANNEL_BL_SHIFT:
              local_data <= known[2] ? 32'(shift_copy[channel]) : PULSE_CHANNEL_BL_SHIFT_RESET;
            PULSE_CHANNEL_HOLDOFF:
              local_data <= known[3] ? 32'(holdoff_copy[channel]) : PULSE_CHANNEL_HOLDOFF_RESET;
            PULSE_CHANNEL_THRESHOLD:
              local_data <= known[4] ? 32'(threshold_copy[channel]) : PULSE_CHANNEL_THRESHOLD_RESET;
            PULSE_CHANNEL_CFD:
              local_data <= known[5] ? {16'd0, cfd_copy[channel][11:4], 4'd0, cfd_copy[channel][3:0]}
                                     : PULSE_CHANNEL_CFD_RESET;
            PULSE_CHANNEL_SHAPING:
              local_data <= known[6] ? {5'd0, shaping_copy[channel][21:11], 5'd0, shaping_copy[channel][10:0]}
                                     : PULSE_CHANNEL_SHAPING_RESET;
            PULSE_CHANNEL_POLE_ZERO:
              local_data <= known[7] ? 32'(pole_zero_copy[channel]) : PULSE_CHANNEL_POLE_ZERO_RESET;
            PULSE_CHANNEL_ENERGY_SHIFT:
              local_data <= known[8] ? 32'(energy_copy[channel]) : PULSE_CHANNEL_ENERGY_SHIFT_RESET;
            PULSE_CHANNEL_GAIN:
              local_data <= known[9] ? 32'(gain_copy[channel]) : PULSE_CHANNEL_GAIN_RESET;
            PULSE_CHANNEL_PEAK:
              local_data <= known[10] ? 32'(peak_copy[channel]) : PULSE_CHANNEL_PEAK_RESET;
            PULSE_CHANNEL_PILEUP:
              local_data <= known[11] ? 32'(pileup_copy[channel]) : PULSE_CHANNEL_PILEUP_RESET;
            PULSE_CHANNEL_PULSE_THRESHOLD:
              local_data <= known[12] ? 32'(pulse_copy[channel]) : PULSE_CHANNEL_PULSE_THRESHOLD_RESET;
            PULSE_CHANNEL_BL_HOLDOFF:
              local_data <= known[13] ? 32'(bl_holdoff_copy[channel]) : PULSE_CHANNEL_BL_HOLDOFF_RESET;
            PULSE_CHANNEL_BL_WEIGHT:
              local_data <= known[14] ? 32'(bl_weight_copy[channel]) : PULSE_CHANNEL_BL_WEIGHT_RESET;
            PULSE_CHANNEL_HISTOGRAM:
              local_data <= known[15] ? 32'(histogram_copy[channel]) : PULSE_CHANNEL_HISTOGRAM_RESET;
            PULSE_CHANNEL_REFUSAL:
              local_data <= 32'(refusal[channel]);
            PULSE_CHANNEL_REFUSALS:
              local_data <= known[16] ? refusals_copy[channel] : '0;
            default: ;
          endcase
      end
    end

endmodule
