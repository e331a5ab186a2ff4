`timescale 1ns / 1ps

// Management interface of the PHY (IEEE 802.3 clause 22). A frame needs 32 preamble
// ones. In a read the PHY drives the second turnaround bit and D15 to D0, each
// output_delay after the rising MDC edge ahead of the bit, and releases MDIO after
// the edge that samples D0. Every frame and every burst of MDC pulses is logged.
module mdio_phy #(
  parameter logic [4:0] ADDRESS = 5'd1
) (
  input  wire mdc,
  inout  wire mdio
);

  int  log_file = 0;
  int  errors = 0;
  real output_delay = 100.0;

  logic [15:0] registers [32];

  initial begin
    void'($value$plusargs("mdio_delay=%f", output_delay));
    for (int r = 0; r < 32; r++) registers[r] = 16'h0000;
    registers[0] = 16'h1140;
    registers[1] = 16'h796D;
    registers[2] = 16'h0141;
    registers[3] = 16'h0DD1;
    registers[4] = 16'h01E1;
  end

  logic drive = 1'b0;
  logic level = 1'b1;

  assign mdio = drive ? level : 1'bz;

  // station bits, taken at every rising MDC edge
  localparam int IDLE = 0, HEADER = 1, TURNAROUND = 2, DATA = 3;

  int          state = IDLE;
  int          ones = 0;
  int          count = 0;
  logic [13:0] header;
  logic [1:0]  turnaround;
  logic [15:0] data;
  logic        reading;
  logic        mine;
  realtime     frame_start;

  function automatic void note(input string text);
    if (log_file != 0) $fdisplay(log_file, "%s", text);
  endfunction

  function automatic void violation(input string text);
    errors++;
    $display("ERROR mdio_phy at %0t: %s", $realtime, text);
  endfunction

  always @(posedge mdc) begin
    logic sample;
    logic next_drive;
    logic next_level;
    sample = mdio;
    next_drive = 1'b0;
    next_level = 1'b1;
    case (state)
      IDLE: begin
        if (sample === 1'b1) ones++;
        else begin
          if (ones >= 32 && sample === 1'b0) begin
            state = HEADER;
            header = 14'd0;
            count = 1;
            frame_start = $realtime;
          end
          ones = 0;
        end
      end

      HEADER: begin
        header = {header[12:0], sample === 1'b1};
        count++;
        if (count == 14) begin
          reading = header[11:10] == 2'b10;
          mine = header[9:5] == ADDRESS;
          if (header[13:12] != 2'b01 || !(header[11:10] == 2'b10 || header[11:10] == 2'b01)) begin
            note($sformatf("mdio bad_header %0d %04x", longint'($realtime), header));
            state = IDLE;
          end else begin
            state = TURNAROUND;
            count = 0;
          end
        end
      end

      TURNAROUND: begin
        turnaround[1 - count] = sample;
        count++;
        // the first turnaround bit of a read: the station has let go, the PHY drives zero next
        if (reading && count == 1 && mine) begin
          if (sample !== 1'b1)
            violation("the station drives MDIO in the first turnaround bit of a read");
          next_drive = 1'b1;
          next_level = 1'b0;
        end
        if (reading && count == 2 && mine) begin
          next_drive = 1'b1;
          next_level = registers[header[4:0]][15];
        end
        if (!reading && count == 2 && turnaround !== 2'b10)
          violation($sformatf("write turnaround %b", turnaround));
        if (count == 2) begin
          state = DATA;
          count = 0;
          data = 16'h0000;
        end
      end

      DATA: begin
        data = {data[14:0], sample === 1'b1};
        count++;
        if (reading && mine && count < 16) begin
          next_drive = 1'b1;
          next_level = registers[header[4:0]][15 - count];
        end
        if (count == 16) begin
          string kind;
          kind = reading ? "read" : "write";
          if (!reading && mine) registers[header[4:0]] = data;
          note($sformatf("mdio %s %0d %0d %04x %0d", kind, header[9:5], header[4:0],
                         reading && mine ? registers[header[4:0]] : data, longint'(frame_start)));
          state = IDLE;
          ones = 0;
        end
      end

      default: state = IDLE;
    endcase
    #(output_delay);
    drive = next_drive;
    level = next_level;
  end

  // MDC pulses per burst, a burst ending after 1 us without a rising edge
  int      pulses = 0;
  realtime last_rise = 0.0;
  realtime burst_start = 0.0;

  always @(posedge mdc) begin
    if (pulses == 0) burst_start = $realtime;
    pulses++;
    last_rise = $realtime;
  end

  initial
    forever begin
      #250;
      if (pulses > 0 && $realtime - last_rise > 1000.0) begin
        note($sformatf("mdc_burst %0d %0d", pulses, longint'(burst_start)));
        pulses = 0;
      end
    end

endmodule
