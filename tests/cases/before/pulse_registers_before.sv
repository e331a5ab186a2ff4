// rtl/pulse/pulse_registers.sv at ddffc44, module renamed
module pulse_registers_before
  import regmap_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              vpg_valid,
  input  logic              vpg_write,
  input  logic [13:0]       vpg_addr,
  input  logic [31:0]       vpg_wdata,
  input  logic [3:0]        vpg_tag,
  output logic              vpg_ready,
  output logic              vpg_error,
  output logic [31:0]       vpg_rdata,
  output logic [3:0]        vpg_answer_tag,

  output logic [15:0]       dump_command,
  output logic              count_clear,

  output logic              settings_valid,
  output logic [266:0]      settings_data,
  input  logic              settings_ready,

  input  logic [15:0][3:0]  clear_done,
  input  logic              settled,
  input  logic              peer_down,
  input  logic [15:0]       dump_request,
  output logic              count_read,
  output logic [2:0]        count_select,
  input  logic [31:0]       count_value,

  output logic              status_valid,
  output logic [15:0]       status_addr,
  output logic [3:0]        status_tag,
  input  logic              status_ready,
  input  logic              status_error,
  input  logic [31:0]       status_data,
  input  logic [3:0]        status_answer_tag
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
  assign status_tag   = vpg_tag;

  // Channel settings live in distributed RAM, one entry per channel and field,
  // which also serves the read back. After reset every entry is written with
  // its reset value, one per cycle, before the page takes an access.
  logic       initializing;
  logic [7:0] init_step;
  logic [3:0] init_channel;
  logic [3:0] init_field;

  assign {init_channel, init_field} = init_step;

  always_ff @(posedge clk)
    if (rst) begin
      initializing <= 1'b1;
      init_step    <= '0;
    end else if (initializing) begin
      init_step <= init_step + 1'b1;
      if (init_step == 8'hFF)
        initializing <= 1'b0;
    end

  // A write of a copied setting waits while another copy is pending, so that
  // every setting reaches the processing domain within two round trips of the
  // copy handshake. A write is answered in the cycle after the access. A read
  // is registered first and answered a cycle later, so the read address of the
  // distributed RAM comes from a flop.
  logic        local_ready;
  logic [31:0] local_data;
  logic [3:0]  local_tag;
  logic        local_access;
  logic        local_write;
  logic        local_read;
  logic        reading;
  logic        copy_busy;

  assign local_access = vpg_valid && !local_ready && !reading && !initializing;
  assign local_write  = local_access && vpg_write && !copy_busy;
  assign local_read   = local_access && !vpg_write && !status_read;
  assign vpg_ready      = local_ready || status_ready;
  assign vpg_error      = status_ready && status_error;
  assign vpg_rdata      = local_ready ? local_data : status_data;
  assign vpg_answer_tag = local_ready ? local_tag : status_answer_tag;

  function automatic logic [3:0] limit4(input logic [3:0] value, input logic [3:0] low);
    return value < low ? low : value;
  endfunction

  function automatic logic [26:0] reset_value(input logic [3:0] field);
    case (field)
      4'd0:    return PULSE_CHANNEL_POLARITY_RESET[26:0];
      4'd1:    return PULSE_CHANNEL_FAST_LENGTH_RESET[26:0];
      4'd2:    return PULSE_CHANNEL_BL_SHIFT_RESET[26:0];
      4'd3:    return PULSE_CHANNEL_HOLDOFF_RESET[26:0];
      4'd4:    return PULSE_CHANNEL_THRESHOLD_RESET[26:0];
      4'd5:    return PULSE_CHANNEL_CFD_RESET[26:0];
      4'd6:    return PULSE_CHANNEL_SHAPING_RESET[26:0];
      4'd7:    return PULSE_CHANNEL_POLE_ZERO_RESET[26:0];
      4'd8:    return PULSE_CHANNEL_ENERGY_SHIFT_RESET[26:0];
      4'd9:    return PULSE_CHANNEL_GAIN_RESET[26:0];
      4'd10:   return PULSE_CHANNEL_PEAK_RESET[26:0];
      4'd11:   return PULSE_CHANNEL_PILEUP_RESET[26:0];
      4'd12:   return PULSE_CHANNEL_PULSE_THRESHOLD_RESET[26:0];
      4'd13:   return PULSE_CHANNEL_BL_HOLDOFF_RESET[26:0];
      4'd14:   return PULSE_CHANNEL_BL_WEIGHT_RESET[26:0];
      default: return PULSE_CHANNEL_HISTOGRAM_RESET[26:0];
    endcase
  endfunction

  // The write is registered first, so the distributed RAM takes its address,
  // enables and data from flops.
  localparam int FIELDS = 17;

  logic              write_global;
  logic              write_setting;
  logic [FIELDS-1:0] write_field;
  logic [3:0]        write_number;
  logic [8:0]        write_offset;
  logic [26:0]       write_data;
  logic [3:0]        write_shift;
  logic [3:0]        write_delay;
  logic              write_refused;
  logic [FIELDS-1:0] field_select;
  logic [26:0]       next_data;

  assign next_data = initializing ? reset_value(init_field) : vpg_wdata[26:0];

  always_ff @(posedge clk)
    if (rst) begin
      write_global  <= 1'b0;
      write_setting <= 1'b0;
    end else begin
      write_global  <= local_write && global_page;
      write_setting <= initializing || (local_write && channel_page);
    end

  always_ff @(posedge clk) begin
    write_field   <= initializing ? FIELDS'(1) << init_field : field_select;
    write_number  <= initializing ? init_channel : channel;
    write_offset  <= offset;
    write_data    <= next_data;
    write_shift   <= limit4(next_data[3:0], 4'd4);
    write_delay   <= limit4(next_data[3:0], 4'd1);
    write_refused <= next_data[10:0] == '0 || 12'(next_data[10:0]) + 12'(next_data[26:16]) > 12'd1024;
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
  logic [15:0]      list_enable;
  logic [15:0][3:0] histogram_clear;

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

  always_ff @(posedge clk)
    if (write_setting) begin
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
    end

  // refusals, zero until the first refusal of the channel
  logic [31:0] refusals_copy [16];
  logic [15:0] refusals_known;
  logic [15:0] refusal;
  logic        refusal_write;
  logic [31:0] refusals_before;
  logic [31:0] refusals_after;

  assign refusal_write  = write_setting && write_field[6] && write_refused;
  assign refusals_after = refusals_before == '1 ? refusals_before : refusals_before + 1'b1;

  // The count is read in the cycle of the access, written back in the next
  // and answers a read a cycle later. Accesses are at least two cycles apart,
  // so the read always sees the last write.
  always_ff @(posedge clk)
    refusals_before <= refusals_known[channel] ? refusals_copy[channel] : '0;

  always_ff @(posedge clk)
    if (refusal_write)
      refusals_copy[write_number] <= refusals_after;

  always_ff @(posedge clk)
    if (rst) begin
      refusal        <= '0;
      refusals_known <= '0;
    end else if (write_setting) begin
      if (refusal_write) begin
        refusal[write_number]        <= 1'b1;
        refusals_known[write_number] <= 1'b1;
      end
      if (write_field[16] && write_data[0])
        refusal[write_number] <= 1'b0;
    end

  // Copies to the processing domain. Every copy carries one channel's settings
  // as they are in the distributed RAM at that cycle, and the global settings.
  // A write marks its channel, or the global settings, and the lowest marked
  // channel goes next. Each release of either reset marks all of them.
  logic [16:0] pending;
  logic [3:0]  copy_channel;
  logic [3:0]  read_channel;
  logic        copy_taken;

  // The channel to copy is found a cycle ahead and becomes the read address a
  // cycle later. The handshake is not ready again for several cycles after a
  // copy, so the copy never repeats a stale choice. A read holds the address
  // for the cycle after its access, and the copy waits in that cycle.
  always_ff @(posedge clk) begin
    copy_channel <= '0;
    for (int c = 15; c >= 0; c--)
      if (pending[c])
        copy_channel <= 4'(c);
  end

  always_ff @(posedge clk)
    read_channel <= local_read ? channel : copy_channel;

  assign copy_busy      = pending != '0 && !peer_down;
  assign settings_valid = pending != '0 && !initializing && !reading;
  assign copy_taken     = settings_valid && settings_ready;

  assign settings_data = {read_channel,
                          polarity_copy[read_channel], fast_copy[read_channel], shift_copy[read_channel],
                          holdoff_copy[read_channel], threshold_copy[read_channel], cfd_copy[read_channel][3:0],
                          cfd_copy[read_channel][11:4], shaping_copy[read_channel][10:0],
                          shaping_copy[read_channel][21:11], pole_zero_copy[read_channel],
                          energy_copy[read_channel], gain_copy[read_channel], peak_copy[read_channel],
                          pileup_copy[read_channel], pulse_copy[read_channel], bl_holdoff_copy[read_channel],
                          bl_weight_copy[read_channel], histogram_copy[read_channel],
                          list_enable, histogram_clear, count_clear};

  always_ff @(posedge clk)
    if (rst || peer_down || initializing) begin
      pending <= '1;
    end else begin
      if (copy_taken) begin
        pending[5'(read_channel)] <= 1'b0;
        pending[16]           <= 1'b0;
      end
      if (write_setting)
        pending[5'(write_number)] <= 1'b1;
      if (write_global)
        pending[16] <= 1'b1;
    end

  // the access of a read, taken in its first cycle
  logic       read_global;
  logic       read_channel_page;
  logic [8:0] read_offset;
  logic [3:0] read_number;
  logic [3:0] read_tag;

  always_ff @(posedge clk)
    if (rst) reading <= 1'b0;
    else     reading <= local_read;

  always_ff @(posedge clk)
    if (local_read) begin
      read_global       <= global_page;
      read_channel_page <= channel_page;
      read_offset       <= offset;
      read_number       <= channel;
      read_tag          <= vpg_tag;
    end

  // producer counts of the list mode, read from its distributed RAM
  always_ff @(posedge clk)
    if (rst) count_read <= 1'b0;
    else     count_read <= local_read && global_page && offset >= PULSE_WRITTEN[8:0]
                           && offset <= PULSE_DUMPS_REFUSED[8:0];

  always_ff @(posedge clk)
    count_select <= 3'(offset - PULSE_WRITTEN[8:0]);

  // histogram status, a clear counts as running until its completion is seen
  logic [15:0] clearing;

  always_comb
    for (int c = 0; c < 16; c++)
      clearing[c] = histogram_clear[c] != clear_done[c] || !settled || peer_down;

  always_ff @(posedge clk)
    if (rst) begin
      local_ready <= 1'b0;
      local_data  <= '0;
      local_tag   <= '0;
    end else begin
      local_ready <= local_write || reading;
      local_data  <= '0;
      local_tag   <= reading ? read_tag : vpg_tag;
      if (reading) begin
        if (read_global)
          case (read_offset)
            PULSE_LIST_MODE[8:0]:        local_data <= 32'(list_enable);
            PULSE_WINDOW[8:0]:           local_data <= 32'(window_channel);
            PULSE_HISTOGRAM_STATUS[8:0]: local_data <= {dump_request, clearing};
            PULSE_WRITTEN[8:0], PULSE_REFUSED[8:0], PULSE_ABORTED[8:0], PULSE_DUMPS[8:0],
            PULSE_DUMPS_REFUSED[8:0]:    local_data <= count_value;
            default: ;
          endcase
        else if (read_channel_page)
          case (read_offset)
            PULSE_CHANNEL_POLARITY:
              local_data <= 32'(polarity_copy[read_channel]);
            PULSE_CHANNEL_FAST_LENGTH:
              local_data <= 32'(fast_copy[read_channel]);
            PULSE_CHANNEL_BL_SHIFT:
              local_data <= 32'(shift_copy[read_channel]);
            PULSE_CHANNEL_HOLDOFF:
              local_data <= 32'(holdoff_copy[read_channel]);
            PULSE_CHANNEL_THRESHOLD:
              local_data <= 32'(threshold_copy[read_channel]);
            PULSE_CHANNEL_CFD:
              local_data <= {16'd0, cfd_copy[read_channel][11:4], 4'd0, cfd_copy[read_channel][3:0]};
            PULSE_CHANNEL_SHAPING:
              local_data <= {5'd0, shaping_copy[read_channel][21:11], 5'd0, shaping_copy[read_channel][10:0]};
            PULSE_CHANNEL_POLE_ZERO:
              local_data <= 32'(pole_zero_copy[read_channel]);
            PULSE_CHANNEL_ENERGY_SHIFT:
              local_data <= 32'(energy_copy[read_channel]);
            PULSE_CHANNEL_GAIN:
              local_data <= 32'(gain_copy[read_channel]);
            PULSE_CHANNEL_PEAK:
              local_data <= 32'(peak_copy[read_channel]);
            PULSE_CHANNEL_PILEUP:
              local_data <= 32'(pileup_copy[read_channel]);
            PULSE_CHANNEL_PULSE_THRESHOLD:
              local_data <= 32'(pulse_copy[read_channel]);
            PULSE_CHANNEL_BL_HOLDOFF:
              local_data <= 32'(bl_holdoff_copy[read_channel]);
            PULSE_CHANNEL_BL_WEIGHT:
              local_data <= 32'(bl_weight_copy[read_channel]);
            PULSE_CHANNEL_HISTOGRAM:
              local_data <= 32'(histogram_copy[read_channel]);
            PULSE_CHANNEL_REFUSAL:
              local_data <= 32'(refusal[read_number]);
            PULSE_CHANNEL_REFUSALS:
              local_data <= refusals_before;
            default: ;
          endcase
      end
    end

endmodule
