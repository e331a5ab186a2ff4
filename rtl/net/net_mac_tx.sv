module net_mac_tx
  import net_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  control_active,
  input  logic                  control_available,
  output logic                  control_rd_en,
  input  logic [FIFO_WIDTH-1:0] control_rd_data,
  output logic                  control_mark,
  output logic                  control_release,

  input  logic                  stream_active,
  input  logic                  stream_available,
  output logic                  stream_rd_en,
  input  logic [FIFO_WIDTH-1:0] stream_rd_data,
  output logic                  stream_mark,
  output logic                  stream_release,

  output logic                  tx_valid,
  output logic [7:0]            tx_byte
);

  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, PAD, FCS, GAP} state_t;

  state_t                state;
  logic                  from_control;
  logic [3:0]            step;
  logic                  sent;
  logic [10:0]           count;
  logic [1:0]            index;
  logic [FIFO_WIDTH-1:0] word;
  logic [31:0]           crc;
  logic                  stage_valid;
  logic                  stage_crc;
  logic                  stage_fcs;
  logic [1:0]            stage_index;
  logic [7:0]            stage_byte;

  logic                  rd_en;
  logic                  release_frame;
  logic                  mark_frame;
  logic [FIFO_WIDTH-1:0] rd_data;
  logic                  active;
  logic [7:0]            data_byte;
  logic                  word_end;
  logic                  frame_end;

  assign rd_data   = from_control ? control_rd_data : stream_rd_data;
  assign active    = from_control ? control_active : stream_active;
  assign data_byte = word[{1'b0, ~index, 3'b000} +: 8];
  assign word_end  = index == 2'd3 || (word[34] && index == word[33:32]);
  assign frame_end = word[34] && index == word[33:32];

  // in IDLE the first word is fetched from the fifo about to be chosen
  assign control_rd_en   = state == IDLE ? control_available : rd_en & from_control;
  assign stream_rd_en    = state == IDLE ? ~control_available & stream_available : rd_en & ~from_control;
  assign control_release = release_frame & from_control;
  assign stream_release  = release_frame & ~from_control;
  assign control_mark    = mark_frame & from_control;
  assign stream_mark     = mark_frame & ~from_control;

  always_comb begin
    rd_en = 1'b0;
    if (state == IDLE)
      rd_en = control_available || stream_available;
    else if (state == DATA && index == 2'd2 && !word[34])
      rd_en = 1'b1;
  end

  // A frame is released, and a control frame reported as gone, once its last
  // FCS byte has passed the output registers and the DDR cells.
  assign release_frame = state == GAP && step == 4'd4 && sent;
  assign mark_frame    = state == FCS && step == 4'd0;

  // arbitration happens only here, between frames, with control frames first
  always_ff @(posedge clk)
    if (rst) begin
      state        <= IDLE;
      from_control <= 1'b1;
      stage_valid  <= 1'b0;
      stage_crc    <= 1'b0;
      stage_fcs    <= 1'b0;
      step         <= '0;
      sent         <= 1'b0;
    end else begin
      stage_valid <= 1'b0;
      stage_crc   <= 1'b0;
      stage_fcs   <= 1'b0;
      stage_byte  <= 8'h00;
      case (state)
        IDLE: begin
          step  <= '0;
          count <= '0;
          sent  <= 1'b0;
          if (control_available) begin
            from_control <= 1'b1;
            state        <= PREAMBLE;
          end else if (stream_available) begin
            from_control <= 1'b0;
            state        <= PREAMBLE;
          end
        end

        PREAMBLE: begin
          stage_valid <= 1'b1;
          stage_byte  <= step == 4'd7 ? 8'hD5 : 8'h55;
          step     <= step + 1'b1;
          if (step == 4'd7) begin
            word  <= rd_data;
            index <= 2'd2;
            state <= DATA;
          end
        end

        DATA: begin
          stage_valid <= 1'b1;
          stage_crc   <= 1'b1;
          stage_byte  <= data_byte;
          count       <= count + 1'b1;
          index    <= index + 1'b1;
          if (frame_end && count < 11'd59)
            state <= PAD;
          else if (frame_end)
            state <= FCS;
          else if (word_end)
            word <= rd_data;
          step <= '0;
        end

        PAD: begin
          stage_valid <= 1'b1;
          stage_crc   <= 1'b1;
          count       <= count + 1'b1;
          if (count == 11'd59)
            state <= FCS;
        end

        FCS: begin
          stage_valid <= 1'b1;
          stage_fcs   <= 1'b1;
          stage_index <= step[1:0];
          step        <= step + 1'b1;
          if (step == 4'd3) begin
            step  <= '0;
            sent  <= 1'b1;
            state <= GAP;
          end
        end

        GAP: begin
          step <= step + 1'b1;
          if (step == 4'd11)
            state <= IDLE;
        end

        default:
          state <= IDLE;
      endcase

      // a reset of the far end truncates the frame, so it leaves with a bad FCS
      if ((state == PREAMBLE || state == DATA || state == PAD) && !active) begin
        stage_valid <= 1'b0;
        stage_crc   <= 1'b0;
        step        <= '0;
        state       <= GAP;
      end
    end

  // The fcs leaves one stage behind the data, so the crc absorbs a byte one
  // cycle after the byte is chosen and is complete when the fcs is sent.
  always_ff @(posedge clk)
    if (rst || state == IDLE)
      crc <= '1;
    else if (stage_crc)
      crc <= crc32_byte(crc, stage_byte);

  always_ff @(posedge clk)
    if (rst) begin
      tx_valid <= 1'b0;
      tx_byte  <= 8'h00;
    end else begin
      tx_valid <= stage_valid;
      tx_byte  <= stage_fcs ? ~crc[{stage_index, 3'b000} +: 8] : stage_byte;
    end

endmodule
