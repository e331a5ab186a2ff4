module net_mac_rx
  import net_pkg::*;
#(
  parameter int MAX_BYTES = 1522
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  rx_valid,
  input  logic                  rx_error,
  input  logic [7:0]            rx_byte,
  output logic                  wr_en,
  output logic                  wr_start,
  output logic [FIFO_WIDTH-1:0] wr_data,
  output logic                  wr_commit,
  output logic                  wr_discard,
  input  logic                  wr_dropped,
  output logic                  bad_toggle,
  output logic                  drop_toggle
);

  // byte offsets of an ipv4 udp frame without options
  localparam int UDP_LENGTH_OFFSET = 38;
  localparam int PAYLOAD_OFFSET = 42;

  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, SKIP, ENDING, TRAILER} state_t;

  state_t      state;
  logic [31:0] crc;
  logic [31:0] payload_crc;
  logic [10:0] count;
  logic [10:0] payload_end;
  logic [1:0]  index;
  logic [31:0] word;
  logic        first;
  logic        errored;
  logic        too_long;
  logic        crc_good;

  logic        take;
  logic [31:0] merged;
  logic        good;
  logic        keep;
  logic                  write;
  logic [FIFO_WIDTH-1:0] write_data;

  assign take = state == DATA && rx_valid && !too_long;

  always_comb begin
    merged = word;
    merged[{~index, 3'b000} +: 8] = rx_byte;
  end

  // Every frame ends with a trailer word holding the crc of its udp payload,
  // which the register bridge compares to find a repeated request. The frame
  // is closed two cycles after its last byte, so the fcs check is a
  // registered compare.
  always_comb begin
    write      = 1'b0;
    write_data = {1'b0, 2'd3, merged};
    case (state)
      DATA:
        write = take && index == 2'd3;
      ENDING: begin
        write      = index != 2'd0;
        write_data = {1'b0, 2'(index - 2'd1), word};
      end
      TRAILER: begin
        write      = 1'b1;
        write_data = {1'b1, 2'd3, payload_crc};
      end
      default: ;
    endcase
  end

  assign good = crc_good && !errored;
  assign keep = !(too_long || count < 11'd64);

  // the fifo port is registered, and the fifo itself drops a frame that met
  // a full buffer
  always_ff @(posedge clk)
    if (rst) begin
      wr_en      <= 1'b0;
      wr_commit  <= 1'b0;
      wr_discard <= 1'b0;
    end else begin
      wr_en      <= write;
      wr_start   <= first;
      wr_data    <= write_data;
      wr_commit  <= state == TRAILER && good && keep;
      wr_discard <= state == TRAILER && !(good && keep);
    end

  always_ff @(posedge clk)
    if (rst) begin
      state       <= IDLE;
      bad_toggle  <= 1'b0;
      drop_toggle <= 1'b0;
      first       <= 1'b0;
    end else begin
      case (state)
        IDLE, PREAMBLE:
          if (!rx_valid)
            state <= IDLE;
          else if (rx_byte == 8'hD5)
            state <= DATA;
          else if (rx_byte == 8'h55)
            state <= PREAMBLE;
          else
            state <= SKIP;
        DATA:
          if (!rx_valid)
            state <= ENDING;
        ENDING:
          state <= TRAILER;
        TRAILER:
          state <= IDLE;
        SKIP:
          if (!rx_valid)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase

      crc_good <= crc == CRC_RESIDUE;

      if (state != DATA && state != ENDING && state != TRAILER) begin
        crc         <= '1;
        payload_crc <= '1;
        payload_end <= 11'(PAYLOAD_OFFSET);
        count       <= '0;
        index       <= 2'd2;
        word        <= '0;
        first       <= 1'b1;
        errored     <= 1'b0;
        too_long    <= 1'b0;
      end else if (state == DATA && rx_valid) begin
        crc   <= crc32_byte(crc, rx_byte);
        count <= count + 1'b1;
        if (count == 11'(UDP_LENGTH_OFFSET))
          payload_end[10:8] <= rx_byte[2:0];
        if (count == 11'(UDP_LENGTH_OFFSET + 1))
          payload_end <= {payload_end[10:8], rx_byte} + 11'(PAYLOAD_OFFSET - 8);
        if (count >= 11'(PAYLOAD_OFFSET) && count < payload_end)
          payload_crc <= crc32_byte(payload_crc, rx_byte);
        if (rx_error)
          errored <= 1'b1;
        if (count == 11'(MAX_BYTES))
          too_long <= 1'b1;
        if (take) begin
          index <= index + 1'b1;
          word  <= index == 2'd3 ? '0 : merged;
        end
      end

      if (write)
        first <= 1'b0;

      if (state == TRAILER && !good)
        bad_toggle <= !bad_toggle;
      if ((state == TRAILER && good && !keep) || wr_dropped)
        drop_toggle <= !drop_toggle;
    end

endmodule
