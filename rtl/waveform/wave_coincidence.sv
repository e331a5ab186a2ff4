module wave_coincidence #(
  parameter int TIMESTAMP_LAG = 8
) (
  input  logic              proc_clk,
  input  logic              proc_rst,
  input  logic              armed,
  input  logic [47:0]       timestamp,
  input  logic [15:0]       crossing,
  input  logic [15:0]       live,

  input  logic [15:0]       coinc_mask,
  input  logic [4:0]        multiplicity,
  input  logic [7:0]        window,
  input  logic [15:0]       readout_mask,
  input  logic              readout_self,
  input  logic              clear,
  input  logic [15:0][12:0] record_length,
  input  logic [15:0][12:0] pretrigger,

  output logic [15:0]       cmd_write,
  output logic [15:0]       cmd_write_buffer,
  output logic [15:0]       cmd_trigger,
  output logic [15:0]       cmd_trigger_buffer,
  output logic [15:0][12:0] cmd_length,
  output logic [15:0][12:0] cmd_pretrigger,
  output logic [15:0]       cmd_done,
  output logic [15:0]       cmd_done_buffer,
  output logic [15:0]       cmd_lost,
  input  logic [15:0]       release_valid,
  input  logic [15:0]       release_buffer,

  input  logic              status_select,
  output logic [31:0]       status_data,

  input  logic              sys_clk,
  input  logic              sys_rst,
  input  logic              event_pop,
  output logic              event_empty,
  output logic [95:0]       event_data
);

  // sample alignment of armed with the crossings
  logic [7:0] armed_pipe;

  always_ff @(posedge proc_clk)
    if (proc_rst) armed_pipe <= '0;
    else          armed_pipe <= {armed_pipe[6:0], armed};

  // coincidence stage
  logic [15:0] crossing1;
  logic [15:0] live1;
  logic [15:0] countdown_above_one;
  logic [7:0]  countdown [16];
  logic        fired;
  logic [15:0] taking;
  logic [15:0] part_fresh;
  logic [15:0] part_kept;
  logic [15:0] part;
  logic [4:0]  count_fresh;
  logic [4:0]  count_kept;
  logic        enough;
  logic        fire;

  always_ff @(posedge proc_clk)
    if (proc_rst) begin
      crossing1 <= '0;
      live1     <= '0;
    end else begin
      crossing1 <= crossing;
      live1     <= live;
    end

  // After a fire every countdown counts as cleared, so the participants of the
  // next sample are counted both ways and the fire of this sample picks one.
  assign taking     = crossing1 & coinc_mask;
  assign part_fresh = taking;
  assign part_kept  = taking | countdown_above_one;
  assign part       = fired ? part_fresh : part_kept;

  always_comb begin
    count_fresh = '0;
    count_kept  = '0;
    for (int i = 0; i < 16; i++) begin
      count_fresh = count_fresh + 5'(part_fresh[i]);
      count_kept  = count_kept + 5'(part_kept[i]);
    end
  end

  assign enough = fired ? count_fresh >= multiplicity : count_kept >= multiplicity;
  assign fire   = armed_pipe[6] && taking != '0 && enough;

  always_ff @(posedge proc_clk)
    if (proc_rst) begin
      fired               <= 1'b0;
      countdown_above_one <= '0;
      for (int i = 0; i < 16; i++)
        countdown[i] <= '0;
    end else begin
      fired <= fire;
      for (int i = 0; i < 16; i++) begin
        if (taking[i]) begin
          countdown[i]           <= window;
          countdown_above_one[i] <= window > 8'd1;
        end else if (fired) begin
          countdown[i]           <= '0;
          countdown_above_one[i] <= 1'b0;
        end else begin
          countdown[i]           <= countdown[i] - 8'(countdown[i] != '0);
          countdown_above_one[i] <= countdown[i] > 8'd2;
        end
      end
    end

  logic        fire2;
  logic [15:0] set2;
  logic [15:0] live2;

  always_ff @(posedge proc_clk)
    if (proc_rst) begin
      fire2 <= 1'b0;
      set2  <= '0;
      live2 <= '0;
    end else begin
      fire2 <= fire;
      set2  <= readout_self ? part : readout_mask;
      live2 <= live1;
    end

  // record geometry per channel
  logic [15:0][12:0] length_limit;
  logic [15:0][12:0] pretrigger_limit;
  logic [15:0][12:0] length_use;
  logic [15:0][12:0] pretrigger_use;
  logic [15:0][12:0] post_start;
  logic [15:0]       no_post;
  logic [15:0]       one_post;
  logic [15:0]       no_pretrigger;
  logic [15:0]       short_pretrigger;

  always_ff @(posedge proc_clk)
    for (int i = 0; i < 16; i++) begin
      length_limit[i]     <= record_length[i];
      pretrigger_limit[i] <= pretrigger[i] > record_length[i] ? record_length[i] : pretrigger[i];
      length_use[i]       <= length_limit[i];
      pretrigger_use[i]   <= pretrigger_limit[i];
      post_start[i]       <= length_limit[i] - pretrigger_limit[i] - 13'd2;
      no_post[i]          <= length_limit[i] == pretrigger_limit[i];
      one_post[i]         <= length_limit[i] - pretrigger_limit[i] == 13'd1;
      no_pretrigger[i]    <= pretrigger_limit[i] == '0;
      short_pretrigger[i] <= pretrigger_limit[i] <= 13'd1;
    end

  // buffer control and admission
  logic [15:0] ready;
  logic        fifo_full;
  logic        admit;

  assign admit = fire2 && (ready | ~set2) == '1 && !fifo_full;

  for (genvar i = 0; i < 16; i++) begin : control
    logic        has_live;
    logic        live_buffer;
    logic [1:0]  busy;
    logic        post;
    logic [12:0] post_left;
    logic [12:0] count;
    logic        enough_samples;
    logic        enough_after_one;

    logic        n_has_live;
    logic        n_live_buffer;
    logic [1:0]  n_busy;
    logic        n_post;
    logic [12:0] n_post_left;
    logic [12:0] n_count;
    logic        n_enough;
    logic        take;
    logic        write;
    logic        write_buffer;
    logic        done;

    assign enough_after_one = 14'(count) + 14'd1 >= 14'(pretrigger_use[i]);
    assign ready[i] = live2[i] && has_live && !post && armed_pipe[7] && enough_samples;
    assign take     = admit && set2[i];

    always_comb begin
      n_has_live    = has_live;
      n_live_buffer = live_buffer;
      n_busy        = busy & ~(release_valid[i] ? (release_buffer[i] ? 2'b10 : 2'b01) : 2'b00);
      n_post        = post;
      n_post_left   = post_left;
      n_count       = count;
      n_enough      = enough_samples;
      write         = 1'b0;
      write_buffer  = live_buffer;
      done          = 1'b0;

      if (!live2[i]) begin
        // a record cut short by a stop is offered as it is
        if (post) begin
          done                = 1'b1;
          n_busy[live_buffer] = 1'b1;
          n_post              = 1'b0;
          n_has_live          = 1'b0;
        end
        n_count  = '0;
        n_enough = no_pretrigger[i];
      end else if (post) begin
        write       = 1'b1;
        n_post_left = post_left - 1'b1;
        if (post_left == '0) begin
          done                = 1'b1;
          n_busy[live_buffer] = 1'b1;
          n_post              = 1'b0;
          if (!n_busy[!live_buffer]) begin
            n_live_buffer = !live_buffer;
            n_count       = '0;
            n_enough      = no_pretrigger[i];
          end else begin
            n_has_live = 1'b0;
          end
        end
      end else if (has_live && armed_pipe[7]) begin
        if (take && no_post[i]) begin
          done                = 1'b1;
          n_busy[live_buffer] = 1'b1;
          if (!n_busy[!live_buffer]) begin
            write         = 1'b1;
            write_buffer  = !live_buffer;
            n_live_buffer = !live_buffer;
            n_count       = 13'd1;
            n_enough      = short_pretrigger[i];
          end else begin
            n_has_live = 1'b0;
          end
        end else if (take && one_post[i]) begin
          write               = 1'b1;
          done                = 1'b1;
          n_busy[live_buffer] = 1'b1;
          if (!n_busy[!live_buffer]) begin
            n_live_buffer = !live_buffer;
            n_count       = '0;
            n_enough      = no_pretrigger[i];
          end else begin
            n_has_live = 1'b0;
          end
        end else if (take) begin
          write       = 1'b1;
          n_post      = 1'b1;
          n_post_left = post_start[i];
        end else begin
          write = 1'b1;
          if (!count[12]) n_count = count + 1'b1;
          n_enough = enough_after_one;
        end
      end else if (has_live) begin
        n_count  = '0;
        n_enough = no_pretrigger[i];
      end

      if (!n_has_live) begin
        if (!n_busy[0]) begin
          n_has_live    = 1'b1;
          n_live_buffer = 1'b0;
          n_count       = '0;
          n_enough      = no_pretrigger[i];
        end else if (!n_busy[1]) begin
          n_has_live    = 1'b1;
          n_live_buffer = 1'b1;
          n_count       = '0;
          n_enough      = no_pretrigger[i];
        end
      end
    end

    always_ff @(posedge proc_clk)
      if (proc_rst) begin
        has_live         <= 1'b0;
        live_buffer      <= 1'b0;
        busy             <= '0;
        post             <= 1'b0;
        post_left        <= '0;
        count            <= '0;
        enough_samples   <= 1'b0;
      end else begin
        has_live         <= n_has_live;
        live_buffer      <= n_live_buffer;
        busy             <= n_busy;
        post             <= n_post;
        post_left        <= n_post_left;
        count            <= n_count;
        enough_samples   <= n_enough;
      end

    always_ff @(posedge proc_clk)
      if (proc_rst) begin
        cmd_write[i]          <= 1'b0;
        cmd_write_buffer[i]   <= 1'b0;
        cmd_trigger[i]        <= 1'b0;
        cmd_trigger_buffer[i] <= 1'b0;
        cmd_length[i]         <= '0;
        cmd_pretrigger[i]     <= '0;
        cmd_done[i]           <= 1'b0;
        cmd_done_buffer[i]    <= 1'b0;
        cmd_lost[i]           <= 1'b0;
      end else begin
        cmd_write[i]          <= write;
        cmd_write_buffer[i]   <= write_buffer;
        cmd_trigger[i]        <= take;
        cmd_trigger_buffer[i] <= live_buffer;
        cmd_length[i]         <= length_use[i];
        cmd_pretrigger[i]     <= pretrigger_use[i];
        cmd_done[i]           <= done;
        cmd_done_buffer[i]    <= live_buffer;
        cmd_lost[i]           <= fire2 && set2[i] && !admit;
      end
  end

  // admitted events to sys_clk
  logic [31:0] event_number;
  logic [47:0] event_time;
  logic [31:0] admitted;
  logic [31:0] lost;
  logic        clear_seen;

  assign event_time = timestamp - 48'(TIMESTAMP_LAG);

  always_ff @(posedge proc_clk)
    if (proc_rst) begin
      event_number <= '0;
      admitted     <= '0;
      lost         <= '0;
      clear_seen   <= 1'b0;
    end else begin
      if (!armed_pipe[7])
        event_number <= '0;
      else if (admit)
        event_number <= event_number + 1'b1;
      clear_seen <= clear;
      if (clear != clear_seen) begin
        admitted <= '0;
        lost     <= '0;
      end else begin
        if (admit && admitted != 32'hffff_ffff)
          admitted <= admitted + 1'b1;
        if (fire2 && !admit && lost != 32'hffff_ffff)
          lost <= lost + 1'b1;
      end
    end

  always_ff @(posedge proc_clk)
    status_data <= status_select ? lost : admitted;

  async_fifo #(.W(96), .DEPTH_LOG2(5)) events (
    .wr_clk   (proc_clk),
    .wr_rst   (proc_rst),
    .wr_en    (admit),
    .wr_data  ({event_number, set2, event_time}),
    .wr_full  (fifo_full),
    .wr_level (),
    .rd_clk   (sys_clk),
    .rd_rst   (sys_rst),
    .rd_en    (event_pop),
    .rd_data  (event_data),
    .rd_empty (event_empty),
    .rd_level ()
  );

endmodule
