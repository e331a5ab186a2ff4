module net_stream
  import net_pkg::*;
#(
  parameter int WAIT_CYCLES = 6400
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  arm,

  input  logic [47:0]           mac_address,
  input  logic [31:0]           ip_address,
  input  logic [47:0]           stream_mac,
  input  logic [31:0]           stream_ip,
  input  logic [15:0]           stream_port,
  input  logic [15:0]           stream_source_port,

  input  logic                  stream_valid,
  input  logic [31:0]           stream_data,
  output logic                  stream_ready,
  input  logic                  stream_up,

  input  logic                  wr_active,
  input  logic                  wr_full,
  input  logic [10:0]           wr_free,
  output logic                  wr_en,
  output logic                  wr_start,
  output logic [FIFO_WIDTH-1:0] wr_data,
  output logic                  wr_poke,
  output logic [9:0]            wr_poke_index,
  output logic [FIFO_WIDTH-1:0] wr_poke_data,
  output logic                  wr_commit,
  output logic                  wr_discard,

  output logic                  packet_sent,
  output logic [31:0]           packet_sequence
);

  localparam int FIRST_DATA = HEADER_WORDS + 4;
  localparam int FRAME_WORDS = FIRST_DATA + PAYLOAD_WORDS;

  typedef enum logic [2:0] {IDLE, RESERVE, DATA, CLOSE, HEADER, COMMIT} state_t;

  state_t      state;
  logic        arm_pending;
  logic [4:0]  index;
  logic [8:0]  count;
  logic [13:0] age;
  logic [15:0] first_offset;
  logic [23:0] words_left;
  logic [31:0] last_word;
  logic [31:0] position;
  logic [15:0] ident;
  logic [15:0] total_length;
  logic [15:0] checksum;
  logic [31:0] header_word;
  logic [31:0] header_held;

  logic        accept;
  logic        up_seen;
  logic        cut;
  logic        timed_out;
  logic [23:0] record_length;
  logic [19:0] header_sum;
  logic [15:0] header_term;

  assign stream_ready = state == DATA && count != 9'(PAYLOAD_WORDS) && !arm_pending && wr_active;
  assign accept       = stream_ready && stream_valid;
  assign cut          = up_seen && !stream_up;

  // record length by type, an unknown type is taken as a one-word record
  always_comb
    case (stream_data[31:24])
      8'h02, 8'h20:        record_length = 24'd4;
      8'h01, 8'h10, 8'h21: record_length = stream_data[23:0] == '0 ? 24'd1 : stream_data[23:0];
      default:             record_length = 24'd1;
    endcase

  // the header checksum adds one term per cycle
  always_comb
    case (index[2:0])
      3'd0:    header_term = total_length;
      3'd1:    header_term = ident;
      3'd2:    header_term = ip_address[31:16];
      3'd3:    header_term = ip_address[15:0];
      3'd4:    header_term = stream_ip[31:16];
      default: header_term = stream_ip[15:0];
    endcase

  always_comb
    case (index[3:0])
      4'd0:    header_word = {16'h0000, stream_mac[47:32]};
      4'd1:    header_word = stream_mac[31:0];
      4'd2:    header_word = mac_address[47:16];
      4'd3:    header_word = {mac_address[15:0], ETHERTYPE_IPV4};
      4'd4:    header_word = {16'h4500, total_length};
      4'd5:    header_word = {ident, 16'h4000};
      4'd6:    header_word = {8'd64, PROTOCOL_UDP, checksum};
      4'd7:    header_word = ip_address;
      4'd8:    header_word = stream_ip;
      4'd9:    header_word = {stream_source_port, stream_port};
      4'd10:   header_word = {total_length - 16'd20, 16'h0000};
      4'd11:   header_word = {STREAM_MAGIC, VERSION, 8'h00};
      4'd12:   header_word = packet_sequence;
      4'd13:   header_word = {first_offset, 7'h00, count};
      default: header_word = position;
    endcase

  always_comb begin
    wr_en         = 1'b0;
    wr_start      = 1'b0;
    wr_data       = {1'b0, 2'd3, stream_data};
    wr_poke       = 1'b0;
    wr_poke_index = 10'(index);
    wr_poke_data  = {1'b0, 2'd3, header_word};
    wr_commit     = state == COMMIT;
    wr_discard    = 1'b0;
    case (state)
      RESERVE: begin
        wr_en    = 1'b1;
        wr_start = index == 5'd0;
        wr_data  = '0;
      end
      DATA: begin
        wr_en      = accept;
        wr_discard = !wr_active || cut || (arm_pending && count == '0);
      end
      // each header word is chosen one cycle before it is written
      HEADER: begin
        wr_poke       = index != '0;
        wr_poke_index = 10'(index) - 10'd1;
        wr_poke_data  = {1'b0, 2'd3, header_held};
        if (index == 5'(FIRST_DATA + 1)) begin
          wr_poke_index = 10'(FIRST_DATA) + 10'(count) - 10'd1;
          wr_poke_data  = {1'b1, 2'd3, last_word};
        end
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk)
    if (rst) begin
      state       <= IDLE;
      arm_pending <= 1'b1;
      packet_sequence    <= '0;
      position    <= '0;
      ident       <= '0;
      words_left  <= '0;
      packet_sent <= 1'b0;
      up_seen     <= 1'b0;
    end else begin
      packet_sent <= 1'b0;
      up_seen     <= stream_up;
      if (arm)
        arm_pending <= 1'b1;

      case (state)
        IDLE: begin
          index <= '0;
          // an arm restarts the numbering only, a record in flight keeps its framing
          if (arm_pending) begin
            arm_pending <= arm;
            packet_sequence    <= '0;
            position    <= '0;
          end else if (stream_valid && wr_active && !wr_full && wr_free >= 11'(FRAME_WORDS))
            state <= RESERVE;
        end

        RESERVE: begin
          index <= index + 1'b1;
          if (index == 5'(FIRST_DATA - 1)) begin
            count        <= '0;
            age          <= '0;
            timed_out    <= 1'b0;
            first_offset <= 16'hFFFF;
            state        <= DATA;
          end
        end

        DATA: begin
          // the wait is registered, one cycle on 64 us does not matter
          if (count != '0 && !timed_out)
            age <= age + 1'b1;
          timed_out <= age >= 14'(WAIT_CYCLES);
          if (accept) begin
            count     <= count + 1'b1;
            last_word <= stream_data;
            if (words_left == '0) begin
              words_left <= record_length - 1'b1;
              if (first_offset == 16'hFFFF)
                first_offset <= 16'(count);
            end else
              words_left <= words_left - 1'b1;
          end
          if (!wr_active || cut || (arm_pending && count == '0))
            state <= IDLE;
          else if (count == 9'(PAYLOAD_WORDS) || (count != '0 && (arm_pending || (!stream_valid && timed_out)))) begin
            index      <= '0;
            header_sum <= 20'h4500 + 20'h4000 + 20'h4011;
            state      <= CLOSE;
          end
          total_length <= 16'd44 + {5'h00, count + 9'(accept), 2'b00};
        end

        CLOSE: begin
          index      <= index + 1'b1;
          header_sum <= header_sum + 20'(header_term);
          if (index == 5'd6) begin
            checksum <= ~fold(26'(header_sum));
            index    <= '0;
            state    <= HEADER;
          end
        end

        HEADER: begin
          index       <= index + 1'b1;
          header_held <= header_word;
          if (index == 5'(FIRST_DATA + 1))
            state <= COMMIT;
        end

        COMMIT: begin
          state       <= IDLE;
          packet_sent <= wr_active;
          packet_sequence    <= packet_sequence + 1'b1;
          position    <= position + 32'(count);
          ident       <= ident + 1'b1;
        end

        default:
          state <= IDLE;
      endcase

      // a cut of the stream link loses the packet in preparation, and the next word starts a record
      if (cut)
        words_left <= '0;
    end

endmodule
