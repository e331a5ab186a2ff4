`timescale 1ns / 1ps

module tb_flash_page;
  import regmap_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  logic        pg_valid = 1'b0;
  logic        pg_write = 1'b0;
  logic [8:0]  pg_addr = '0;
  logic [31:0] pg_wdata = '0;
  logic        pg_ready;
  logic        pg_error;
  logic [31:0] pg_rdata;
  logic        flash_cs_n;
  logic        flash_mosi;
  logic        flash_miso;
  logic        flash_wp_n;

  flash_page dut (.*);

  // the flash clock leaves through USRMCLK, which has no port
  wire flash_clock = dut.configuration_clock.MCLK;

  flash_model flash (
    .clk (flash_clock), .cs_n (flash_cs_n), .mosi (flash_mosi), .miso (flash_miso), .wp_n (flash_wp_n),
    .programn (1'b1)
  );

  int log_file;
  int bus_limit = 4096;
  int poll_limit = 1000;
  int failures = 0;

  task automatic fail(input string text);
    failures++;
    $display("ERROR tb_flash_page at %0t: %s", $time, text);
  endtask

  // pins seen by the flash
  int         command_id = -1;
  int         frame_id = -1;
  int         frame_bits = 0;
  logic [7:0] frame_shift = '0;
  string      frame_text = "";
  logic       clock_at_select = 1'b0;

  always @(negedge flash_cs_n) begin
    frame_id = command_id;
    frame_bits = 0;
    frame_text = "";
    clock_at_select = flash_clock;
  end

  always @(posedge flash_clock) begin
    if (flash_cs_n === 1'b0) begin
      frame_shift = {frame_shift[6:0], flash_mosi === 1'b1};
      frame_bits++;
      if (frame_bits % 8 == 0) frame_text = {frame_text, $sformatf(" %02x", frame_shift)};
    end
  end

  always @(posedge flash_cs_n)
    $fdisplay(log_file, "frame %0d %0d %0d %b%b%s", frame_id, frame_bits, flash_wp_n, clock_at_select, flash_clock,
              frame_text);

  // answers that no open access asked for
  bit open = 1'b0;

  always @(posedge clk) begin
    if (pg_ready && !open) $fdisplay(log_file, "stray %0t", $time);
  end

  // bus access, started right after a clock edge
  task automatic access(input bit write, input logic [8:0] offset, input logic [31:0] value,
                        output logic [31:0] data);
    int waited = 0;
    data = '0;
    open = 1'b1;
    pg_valid <= 1'b1;
    pg_write <= write;
    pg_addr <= offset;
    pg_wdata <= value;
    do begin
      @(posedge clk);
      waited++;
    end while (pg_ready !== 1'b1 && waited < bus_limit);
    if (pg_ready !== 1'b1) fail($sformatf("no answer to %s of offset %03x within %0d cycles",
                                          write ? "write" : "read", offset, bus_limit));
    else begin
      data = pg_rdata;
      if (pg_error) $fdisplay(log_file, "error %03x", offset);
    end

    // the decoder drops pg_valid in the cycle after pg_ready
    pg_valid <= 1'b0;
    pg_write <= 1'b0;
    @(posedge clk);
    open = 1'b0;
    @(posedge clk);
  endtask

  task automatic bus_write(input logic [8:0] offset, input logic [31:0] value);
    logic [31:0] ignored;
    access(1'b1, offset, value, ignored);
  endtask

  task automatic bus_read(input logic [8:0] offset, output logic [31:0] value);
    access(1'b0, offset, '0, value);
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int polls = 0;
    do begin
      bus_read(FLASH_STATUS, status);
      polls++;
    end while (status[FLASH_STATUS_BUSY_LSB] && polls < poll_limit);
    if (status[FLASH_STATUS_BUSY_LSB]) fail($sformatf("window busy after %0d status reads", polls));
  endtask

  // one flash command under one select
  logic [7:0]  command_bytes [$];
  logic [31:0] control = FLASH_CONTROL_RESET;

  task automatic command(input int id);
    logic [31:0] at_select;
    logic [31:0] at_end;
    logic [31:0] count;
    logic [31:0] value;
    string       received = "";
    command_id = id;
    bus_write(FLASH_CONTROL, control | 32'h1);
    bus_read(FLASH_STATUS, at_select);
    foreach (command_bytes[i]) begin
      bus_write(FLASH_DATA, {24'd0, command_bytes[i]});
      wait_idle();
      bus_read(FLASH_DATA, value);
      received = {received, $sformatf(" %02x", value[7:0])};
    end
    bus_read(FLASH_STATUS, at_end);
    bus_write(FLASH_CONTROL, control);
    repeat (40) @(posedge clk);
    bus_read(FLASH_REFUSALS, count);
    $fdisplay(log_file, "result %0d %08x %08x %08x%s", id, at_select, at_end, count, received);
    command_id = -1;
  endtask

  task automatic reset_cycles(input int cycles);
    rst <= 1'b1;
    control = FLASH_CONTROL_RESET;
    repeat (cycles) @(posedge clk);
    rst <= 1'b0;
  endtask

  // stimulus
  string stimulus_path;
  int    stimulus;

  initial begin
    string       kind;
    int          id;
    int          count;
    int          cycles;
    logic [31:0] offset;
    logic [31:0] value;
    logic [31:0] data;

    if (!$value$plusargs("stimulus=%s", stimulus_path)) stimulus_path = "stimulus.txt";
    void'($value$plusargs("bus_limit=%d", bus_limit));
    void'($value$plusargs("poll_limit=%d", poll_limit));
    log_file = $fopen("flash_page.log", "w");
    flash.log_file = log_file;
    stimulus = $fopen(stimulus_path, "r");
    if (stimulus == 0) begin
      $display("ERROR tb_flash_page: cannot open %s", stimulus_path);
      $finish;
    end

    repeat (4) @(posedge clk);
    while ($fscanf(stimulus, "%s", kind) == 1) begin
      case (kind)
        "reset": begin
          void'($fscanf(stimulus, "%d", cycles));
          reset_cycles(cycles);
          $fdisplay(log_file, "reset %0d", cycles);
        end
        "write": begin
          void'($fscanf(stimulus, "%h %h", offset, value));
          bus_write(offset[8:0], value);
          if (offset[8:0] == FLASH_CONTROL) control = value;
          $fdisplay(log_file, "write %03x %08x", offset[8:0], value);
        end
        "read": begin
          void'($fscanf(stimulus, "%h", offset));
          bus_read(offset[8:0], data);
          $fdisplay(log_file, "read %03x %08x", offset[8:0], data);
        end
        "command": begin
          void'($fscanf(stimulus, "%d %d", id, count));
          command_bytes.delete();
          for (int i = 0; i < count; i++) begin
            void'($fscanf(stimulus, "%h", value));
            command_bytes.push_back(value[7:0]);
          end
          command(id);
        end
        "cut": begin
          // part of a command, then a reset while a byte is shifting; the cut frame keeps its id
          void'($fscanf(stimulus, "%d %d %d", id, count, cycles));
          command_id = id;
          bus_write(FLASH_CONTROL, control | 32'h1);
          for (int i = 0; i < count; i++) begin
            void'($fscanf(stimulus, "%h", value));
            bus_write(FLASH_DATA, {24'd0, value[7:0]});
            if (i < count - 1) wait_idle();
          end
          repeat (cycles) @(posedge clk);
          reset_cycles(4);
          $fdisplay(log_file, "cut %0d %0d", id, cycles);
          command_id = -1;
        end
        "preset": begin
          // no register sets the count, and 2**32 refusals take too long to simulate
          void'($fscanf(stimulus, "%h", value));
          @(posedge clk);
          force dut.refusals = value;
          @(posedge clk);
          release dut.refusals;
          @(posedge clk);
          $fdisplay(log_file, "preset %08x", value);
        end
        default: fail($sformatf("unknown stimulus line %s", kind));
      endcase
    end
    repeat (100) @(posedge clk);
    $fdisplay(log_file, "end %0t", $time);
    $fclose(log_file);
    if (failures == 0) $display("TEST PASSED");
    $finish;
  end

endmodule
