module wave_registers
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

  output logic [15:0]       coinc_mask,
  output logic [4:0]        multiplicity,
  output logic [7:0]        window,
  output logic [15:0]       readout_mask,
  output logic              readout_self,
  output logic              global_clear,

  output logic [15:0]       polarity,
  output logic [15:0][1:0]  fast_length,
  output logic [15:0][3:0]  bl_shift,
  output logic [15:0][11:0] holdoff,
  output logic [15:0][15:0] threshold,
  output logic [15:0][12:0] record_length,
  output logic [15:0][12:0] pretrigger,
  output logic [15:0][3:0]  cfd_delay,
  output logic [15:0][7:0]  cfd_fraction,
  output logic [15:0]       zs_enable,
  output logic [15:0][14:0] zs_threshold,
  output logic [15:0]       channel_clear,

  input  logic [3:0]        builder_state,
  input  logic              builder_pending,
  input  logic [31:0]       builder_written,
  input  logic [31:0]       builder_refused,
  input  logic [31:0]       builder_aborted,
  input  logic [31:0]       builder_mismatched,

  output logic              status_valid,
  output logic [6:0]        status_addr,
  output logic [3:0]        status_tag,
  input  logic              status_ready,
  input  logic              status_error,
  input  logic [31:0]       status_data,
  input  logic [3:0]        status_answer_tag
);

  // The access is registered in its first cycle, decoded, and answered from
  // flops. The decoder drops vpg_valid only after the answer, so the page
  // stays busy until it has seen vpg_valid low, to avoid taking the same
  // access twice.
  logic        busy;
  logic        take;
  logic        taken;
  logic        access_write;
  logic [8:0]  offset;
  logic [3:0]  channel;
  logic        global_page;
  logic        channel_page;
  logic        status_read;
  logic [31:0] access_data;
  logic        status_pending;
  logic [9:0]  field;
  logic [8:0]  global_field;
  logic        status_answered;
  logic        status_failed;
  logic [31:0] status_value;
  logic [3:0]  access_tag;
  logic [3:0]  status_value_tag;

  assign take = vpg_valid && !busy;

  always_ff @(posedge clk)
    if (rst) begin
      busy  <= 1'b0;
      taken <= 1'b0;
    end else begin
      busy  <= take || (busy && vpg_valid);
      taken <= take;
    end

  // status registers of the processing domain go through the bridge
  logic       status_decode;
  logic [6:0] status_slot;
  logic [4:0] access_page;
  logic       access_channel_page;
  logic [3:0] access_channel;
  logic [8:0] access_offset;

  assign access_page         = vpg_addr[13:9];
  assign access_channel      = vpg_addr[12:9];
  assign access_channel_page = vpg_addr[13];
  assign access_offset       = vpg_addr[8:0];

  always_comb begin
    status_decode = 1'b0;
    status_slot   = '0;
    if (access_page == 5'(WAVE_PAGE) && (access_offset == WAVE_ADMITTED || access_offset == WAVE_LOST)) begin
      status_decode = !vpg_write;
      status_slot   = {1'b0, 4'd0, access_offset == WAVE_LOST ? 2'd1 : 2'd0};
    end else if (access_channel_page && access_offset >= WAVE_CHANNEL_BASELINE
                 && access_offset <= WAVE_CHANNEL_LOST_TRIGGERS) begin
      status_decode = !vpg_write;
      status_slot   = {1'b1, access_channel, 2'(access_offset - WAVE_CHANNEL_BASELINE)};
    end
  end

  // register selects, decoded one-hot as the access is taken
  logic [8:0] global_select;
  logic [9:0] field_select;

  always_comb begin
    global_select = '0;
    if (access_page == 5'(WAVE_PAGE))
      case (access_offset)
        WAVE_COINC_MASK:   global_select[0] = 1'b1;
        WAVE_MULTIPLICITY: global_select[1] = 1'b1;
        WAVE_WINDOW:       global_select[2] = 1'b1;
        WAVE_READOUT:      global_select[3] = 1'b1;
        WAVE_BUILDER:      global_select[4] = 1'b1;
        WAVE_WRITTEN:      global_select[5] = 1'b1;
        WAVE_REFUSED:      global_select[6] = 1'b1;
        WAVE_ABORTED:      global_select[7] = 1'b1;
        WAVE_MISMATCHED:   global_select[8] = 1'b1;
        default: ;
      endcase
  end

  always_comb begin
    field_select = '0;
    case (access_offset)
      WAVE_CHANNEL_POLARITY:         field_select[0] = 1'b1;
      WAVE_CHANNEL_FAST_LENGTH:      field_select[1] = 1'b1;
      WAVE_CHANNEL_BL_SHIFT:         field_select[2] = 1'b1;
      WAVE_CHANNEL_HOLDOFF:          field_select[3] = 1'b1;
      WAVE_CHANNEL_THRESHOLD:        field_select[4] = 1'b1;
      WAVE_CHANNEL_RECORD_LENGTH:    field_select[5] = 1'b1;
      WAVE_CHANNEL_PRETRIGGER:       field_select[6] = 1'b1;
      WAVE_CHANNEL_CFD:              field_select[7] = 1'b1;
      WAVE_CHANNEL_ZERO_SUPPRESSION: field_select[8] = 1'b1;
      WAVE_CHANNEL_CONTROL:          field_select[9] = 1'b1;
      default: ;
    endcase
  end

  always_ff @(posedge clk)
    if (take) begin
      access_write <= vpg_write;
      offset       <= access_offset;
      channel      <= access_channel;
      global_page  <= access_page == 5'(WAVE_PAGE);
      channel_page <= access_channel_page;
      access_data  <= vpg_wdata;
      access_tag   <= vpg_tag;
      status_read  <= status_decode;
      status_addr  <= status_slot;
      field        <= field_select;
      global_field <= global_select;
    end

  // a read abandoned by a timeout is dropped, and the bridge discards its answer
  always_ff @(posedge clk)
    if (rst) begin
      status_pending   <= 1'b0;
      status_answered  <= 1'b0;
      status_failed    <= 1'b0;
      status_value     <= '0;
      status_value_tag <= '0;
    end else begin
      status_pending   <= take ? status_decode : status_pending && !status_ready && vpg_valid;
      status_answered  <= status_valid && status_ready;
      status_failed    <= status_valid && status_ready && status_error;
      status_value     <= status_valid && status_ready ? status_data : '0;
      status_value_tag <= status_valid && status_ready ? status_answer_tag : '0;
    end

  assign status_valid = status_pending;
  assign status_tag   = access_tag;

  // local registers answer two cycles after the registered access
  logic        local_second;
  logic        local_ready;
  logic [31:0] local_data;
  logic [3:0]  local_tag;
  logic        local_access;

  assign local_access   = taken && !status_read;
  assign vpg_ready      = local_ready || status_answered;
  assign vpg_error      = status_failed;
  assign vpg_rdata      = local_data | status_value;
  assign vpg_answer_tag = local_tag | status_value_tag;

  function automatic logic [31:0] limit(input logic [31:0] value, input logic [31:0] low,
                                        input logic [31:0] high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  logic [3:0]  shift_value;
  logic [12:0] length_value;
  logic [12:0] pretrigger_value;
  logic [3:0]  delay_value;

  assign shift_value      = 4'(limit(32'(access_data[3:0]), 4, 15));
  assign length_value     = 13'(limit(32'({access_data[12:1], 1'b0}), 2, 4096));
  assign pretrigger_value = 13'(limit(32'(access_data[12:0]), 0, 4096));
  assign delay_value      = 4'(limit(32'(access_data[3:0]), 1, 15));

  // The write is registered first, with its channel and field decoded
  // one-hot and the limited values formed, so the enables and data leave the
  // page from flops.
  logic              write_global;
  logic [15:0]       write_channel;
  logic [9:0]        write_field;
  logic [3:0]        write_number;
  logic [8:0]        write_offset;
  logic [31:0]       write_data;
  logic [3:0]        write_shift;
  logic [12:0]       write_length;
  logic [12:0]       write_pretrigger;
  logic [3:0]        write_delay;

  always_ff @(posedge clk)
    if (rst) begin
      write_global  <= 1'b0;
      write_channel <= '0;
    end else begin
      write_global  <= local_access && access_write && global_page;
      write_channel <= local_access && access_write && channel_page ? 16'd1 << channel : '0;
    end

  always_ff @(posedge clk) begin
    write_field      <= field;
    write_number     <= channel;
    write_offset     <= offset;
    write_data       <= access_data;
    write_shift      <= shift_value;
    write_length     <= length_value;
    write_pretrigger <= pretrigger_value;
    write_delay      <= delay_value;
  end

  // Each group of four channels takes the write through a kept stage of its
  // own, placed beside its settings, so no write route crosses the die in one
  // hop. A channel setting then changes two cycles after the access, and its
  // read back comes from the copies below.
  logic [3:0][3:0]  group_write;
  logic [3:0][9:0]  group_field;
  logic [3:0][31:0] group_data;
  logic [3:0][3:0]  group_shift;
  logic [3:0][12:0] group_length;
  logic [3:0][12:0] group_pretrigger;
  logic [3:0][3:0]  group_delay;

  for (genvar g = 0; g < 4; g++) begin : group
    (* keep *) always_ff @(posedge clk)
      if (rst) group_write[g] <= '0;
      else     group_write[g] <= write_channel[4*g +: 4];

    (* keep *) always_ff @(posedge clk) begin
      group_field[g]      <= write_field;
      group_data[g]       <= write_data;
      group_shift[g]      <= write_shift;
      group_length[g]     <= write_length;
      group_pretrigger[g] <= write_pretrigger;
      group_delay[g]      <= write_delay;
    end
  end

  // global settings, read back from here
  logic [15:0] coinc_mask_value;
  logic [4:0]  multiplicity_value;
  logic [7:0]  window_value;
  logic [15:0] readout_mask_value;
  logic        readout_self_value;
  logic        global_clear_value;

  always_ff @(posedge clk)
    if (rst) begin
      coinc_mask_value   <= WAVE_COINC_MASK_RESET[15:0];
      multiplicity_value <= WAVE_MULTIPLICITY_RESET[4:0];
      window_value       <= WAVE_WINDOW_RESET[7:0];
      readout_mask_value <= WAVE_READOUT_RESET[15:0];
      readout_self_value <= WAVE_READOUT_RESET[16];
      global_clear_value <= 1'b0;
    end else if (write_global)
      case (write_offset)
        WAVE_COINC_MASK:   coinc_mask_value   <= write_data[15:0];
        WAVE_MULTIPLICITY: multiplicity_value <= 5'(limit(32'(write_data[4:0]), 1, 16));
        WAVE_WINDOW:       window_value       <= 8'(limit(32'(write_data[7:0]), 1, 128));
        WAVE_READOUT: begin
          readout_mask_value <= write_data[15:0];
          readout_self_value <= write_data[16];
        end
        WAVE_CONTROL:      global_clear_value <= global_clear_value ^ write_data[0];
        default: ;
      endcase

  // The units take the global settings from a kept copy one cycle later, which
  // the placer can put beside them.
  (* keep *) always_ff @(posedge clk)
    if (rst) begin
      coinc_mask   <= WAVE_COINC_MASK_RESET[15:0];
      multiplicity <= WAVE_MULTIPLICITY_RESET[4:0];
      window       <= WAVE_WINDOW_RESET[7:0];
      readout_mask <= WAVE_READOUT_RESET[15:0];
      readout_self <= WAVE_READOUT_RESET[16];
      global_clear <= 1'b0;
    end else begin
      coinc_mask   <= coinc_mask_value;
      multiplicity <= multiplicity_value;
      window       <= window_value;
      readout_mask <= readout_mask_value;
      readout_self <= readout_self_value;
      global_clear <= global_clear_value;
    end

  // channel settings, written from the stage of their group
  for (genvar c = 0; c < 16; c++) begin : member
    localparam int G = c / 4;

    always_ff @(posedge clk)
      if (rst) begin
        polarity[c]      <= WAVE_CHANNEL_POLARITY_RESET[0];
        fast_length[c]   <= WAVE_CHANNEL_FAST_LENGTH_RESET[1:0];
        bl_shift[c]      <= WAVE_CHANNEL_BL_SHIFT_RESET[3:0];
        holdoff[c]       <= WAVE_CHANNEL_HOLDOFF_RESET[11:0];
        threshold[c]     <= WAVE_CHANNEL_THRESHOLD_RESET[15:0];
        record_length[c] <= WAVE_CHANNEL_RECORD_LENGTH_RESET[12:0];
        pretrigger[c]    <= WAVE_CHANNEL_PRETRIGGER_RESET[12:0];
        cfd_delay[c]     <= WAVE_CHANNEL_CFD_RESET[3:0];
        cfd_fraction[c]  <= WAVE_CHANNEL_CFD_RESET[15:8];
        zs_enable[c]     <= WAVE_CHANNEL_ZERO_SUPPRESSION_RESET[31];
        zs_threshold[c]  <= WAVE_CHANNEL_ZERO_SUPPRESSION_RESET[14:0];
        channel_clear[c] <= 1'b0;
      end else if (group_write[G][c % 4]) begin
        if (group_field[G][0]) polarity[c]      <= group_data[G][0];
        if (group_field[G][1]) fast_length[c]   <= group_data[G][1:0];
        if (group_field[G][2]) bl_shift[c]      <= group_shift[G];
        if (group_field[G][3]) holdoff[c]       <= group_data[G][11:0];
        if (group_field[G][4]) threshold[c]     <= group_data[G][15:0];
        if (group_field[G][5]) record_length[c] <= group_length[G];
        if (group_field[G][6]) pretrigger[c]    <= group_pretrigger[G];
        if (group_field[G][7]) begin
          cfd_delay[c]    <= group_delay[G];
          cfd_fraction[c] <= group_data[G][15:8];
        end
        if (group_field[G][8]) begin
          zs_enable[c]    <= group_data[G][31];
          zs_threshold[c] <= group_data[G][14:0];
        end
        if (group_field[G][9]) channel_clear[c] <= channel_clear[c] ^ group_data[G][0];
      end
  end

  // Channel settings are read back from copies in distributed RAM, which is far
  // smaller than a 16-way select of the registers. A copy counts only once it
  // has been written, until then the reset value is read.
  localparam int COPIES = 9;

  logic [0:0]             polarity_copy   [16];
  logic [1:0]             fast_copy       [16];
  logic [3:0]             shift_copy      [16];
  logic [11:0]            holdoff_copy    [16];
  logic [15:0]            threshold_copy  [16];
  logic [12:0]            length_copy     [16];
  logic [12:0]            pretrigger_copy [16];
  logic [11:0]            cfd_copy        [16];
  logic [15:0]            zs_copy         [16];
  logic [15:0][COPIES-1:0] written;
  logic                   channel_write;

  // the copies are written from the write stage, in the same cycle as the registers
  assign channel_write = write_channel != '0;

  always_ff @(posedge clk)
    if (channel_write) begin
      if (write_field[0]) polarity_copy[write_number]   <= write_data[0];
      if (write_field[1]) fast_copy[write_number]       <= write_data[1:0];
      if (write_field[2]) shift_copy[write_number]      <= write_shift;
      if (write_field[3]) holdoff_copy[write_number]    <= write_data[11:0];
      if (write_field[4]) threshold_copy[write_number]  <= write_data[15:0];
      if (write_field[5]) length_copy[write_number]     <= write_length;
      if (write_field[6]) pretrigger_copy[write_number] <= write_pretrigger;
      if (write_field[7]) cfd_copy[write_number]        <= {write_data[15:8], write_delay};
      if (write_field[8]) zs_copy[write_number]         <= {write_data[31], write_data[14:0]};
    end

  always_ff @(posedge clk)
    if (rst)                written               <= '0;
    else if (channel_write) written[write_number] <= written[write_number] | write_field[COPIES-1:0];

  logic [COPIES-1:0] known;

  assign known = written[channel];

  logic [31:0] global_value;
  logic [31:0] channel_value;

  assign global_value = {32{global_field[0]}} & 32'(coinc_mask_value)
                      | {32{global_field[1]}} & 32'(multiplicity_value)
                      | {32{global_field[2]}} & 32'(window_value)
                      | {32{global_field[3]}} & {15'd0, readout_self_value, readout_mask_value}
                      | {32{global_field[4]}} & {23'd0, builder_pending, 4'd0, builder_state}
                      | {32{global_field[5]}} & builder_written
                      | {32{global_field[6]}} & builder_refused
                      | {32{global_field[7]}} & builder_aborted
                      | {32{global_field[8]}} & builder_mismatched;

  // The settings are read from their copies into registers first and
  // selected in the next cycle, because the copies spread with the channel
  // settings they shadow.
  logic [0:0]  polarity_read;
  logic [1:0]  fast_read;
  logic [3:0]  shift_read;
  logic [11:0] holdoff_read;
  logic [15:0] threshold_read;
  logic [12:0] length_read;
  logic [12:0] pretrigger_read;
  logic [11:0] cfd_read;
  logic [15:0] zs_read;

  always_ff @(posedge clk) begin
    polarity_read   <= known[0] ? polarity_copy[channel] : WAVE_CHANNEL_POLARITY_RESET[0:0];
    fast_read       <= known[1] ? fast_copy[channel] : WAVE_CHANNEL_FAST_LENGTH_RESET[1:0];
    shift_read      <= known[2] ? shift_copy[channel] : WAVE_CHANNEL_BL_SHIFT_RESET[3:0];
    holdoff_read    <= known[3] ? holdoff_copy[channel] : WAVE_CHANNEL_HOLDOFF_RESET[11:0];
    threshold_read  <= known[4] ? threshold_copy[channel] : WAVE_CHANNEL_THRESHOLD_RESET[15:0];
    length_read     <= known[5] ? length_copy[channel] : WAVE_CHANNEL_RECORD_LENGTH_RESET[12:0];
    pretrigger_read <= known[6] ? pretrigger_copy[channel] : WAVE_CHANNEL_PRETRIGGER_RESET[12:0];
    cfd_read        <= known[7] ? cfd_copy[channel]
                                : {WAVE_CHANNEL_CFD_RESET[15:8], WAVE_CHANNEL_CFD_RESET[3:0]};
    zs_read         <= known[8] ? zs_copy[channel]
                                : {WAVE_CHANNEL_ZERO_SUPPRESSION_RESET[31], WAVE_CHANNEL_ZERO_SUPPRESSION_RESET[14:0]};
  end

  logic [8:0][31:0] field_value;

  assign field_value[0] = 32'(polarity_read);
  assign field_value[1] = 32'(fast_read);
  assign field_value[2] = 32'(shift_read);
  assign field_value[3] = 32'(holdoff_read);
  assign field_value[4] = 32'(threshold_read);
  assign field_value[5] = 32'(length_read);
  assign field_value[6] = 32'(pretrigger_read);
  assign field_value[7] = {16'd0, cfd_read[11:4], 4'd0, cfd_read[3:0]};
  assign field_value[8] = {zs_read[15], 16'd0, zs_read[14:0]};

  assign channel_value = {32{channel_page && field[0]}} & field_value[0]
                       | {32{channel_page && field[1]}} & field_value[1]
                       | {32{channel_page && field[2]}} & field_value[2]
                       | {32{channel_page && field[3]}} & field_value[3]
                       | {32{channel_page && field[4]}} & field_value[4]
                       | {32{channel_page && field[5]}} & field_value[5]
                       | {32{channel_page && field[6]}} & field_value[6]
                       | {32{channel_page && field[7]}} & field_value[7]
                       | {32{channel_page && field[8]}} & field_value[8];

  always_ff @(posedge clk)
    if (rst) begin
      local_second <= 1'b0;
      local_ready  <= 1'b0;
      local_data   <= '0;
      local_tag    <= '0;
    end else begin
      local_second <= local_access;
      local_ready  <= local_second;
      local_data   <= local_second && !access_write ? global_value | channel_value : '0;
      local_tag    <= local_second ? access_tag : '0;
    end

endmodule
