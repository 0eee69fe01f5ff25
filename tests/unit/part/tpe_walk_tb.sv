// =============================================================================
// tpe_walk_tb.sv  Walk stage: table writes among reads, T against a model
// =============================================================================
`timescale 1ns/1ps
module tpe_walk_tb;
  import tpe_pkg::*;

  localparam int NEVT = 3000;
  localparam int NBIN = 16;                  // bins in use, energy below 16 with shift 0

  logic                      clk = 1'b0;
  logic                      rst_n;
  logic                      in_valid = 1'b0;
  logic [CHW-1:0]            in_ch = '0;
  logic [12:0]               in_q13 = '0;
  logic [NCH-1:0][AGE_W-1:0] req_age = '0;
  logic [NCH-1:0][EW-1:0]    req_energy = '0;
  logic [NCH-1:0]            accept;
  logic [31:0]               tsc = '0;
  logic                      wr_start = 1'b0;
  logic [11:0]               wr_addr = '0;
  logic [15:0]               wr_data = '0;
  logic                      wr_pend;
  logic                      ins_valid;
  logic [TW-1:0]             ins_time;
  logic [CHW-1:0]            ins_ch;
  logic [EW-1:0]             ins_energy;
  logic [2:0]                stage_valid;
  logic [2:0][AGE_W-1:0]     stage_age;
  logic                      busy;

  // model of the tables, one 16-bit entry per channel and bin
  logic [15:0]               table_ [NCH][NBIN];
  logic [CHW-1:0]            wr_ch_q;
  logic [7:0]                wr_bin_q;
  logic [15:0]               wr_data_q;
  logic [TW-1:0]             exp_time [$];
  logic [CHW-1:0]            exp_ch [$];
  logic [EW-1:0]             exp_energy [$];
  int                        errors = 0;
  int                        checked = 0;
  int                        writes = 0;
  int                        deferred = 0;
  logic                      running = 1'b1;

  always #3.2255 clk = ~clk;

  tpe_walk dut (
    .clk_smp     (clk),
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .in_valid    (in_valid),
    .in_ch       (in_ch),
    .in_q13      (in_q13),
    .req_age     (req_age),
    .req_energy  (req_energy),
    .accept      (accept),
    .walk_shift  (3'd0),
    .tsc         (tsc),
    .wr_start    (wr_start),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .wr_pend     (wr_pend),
    .ins_valid   (ins_valid),
    .ins_time    (ins_time),
    .ins_ch      (ins_ch),
    .ins_energy  (ins_energy),
    .stage_valid (stage_valid),
    .stage_age   (stage_age),
    .busy        (busy)
  );

  always @(posedge clk) begin
    tsc <= tsc + 32'd1;
  end

  // one table write at a time, as the register ring gives them
  task automatic table_write(input int ch, input int bin, input logic [15:0] data);
    wr_start <= 1'b1;
    wr_addr  <= 12'(ch * 256 + bin);
    wr_data  <= data;
    @(negedge clk);
    wr_start <= 1'b0;
    while (wr_pend) begin
      @(negedge clk);
    end
    @(negedge clk);
  endtask

  // events at random, most cycles, with random tables written among them
  initial begin
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    for (int c = 0; c < NCH; c++) begin
      for (int b = 0; b < NBIN; b++) begin
        table_write(c, b, 16'($urandom));
      end
    end
    fork
      begin
        for (int n = 0; n < NEVT; n++) begin
          int c;
          c = $urandom_range(0, NCH - 1);
          in_valid      <= ($urandom_range(0, 9) < 7);
          in_ch         <= CHW'(c);
          in_q13        <= ($urandom_range(0, 9) == 0) ? 13'h1FFF : 13'($urandom);
          req_age[c]    <= AGE_W'($urandom_range(LAT_REL, 900));
          req_energy[c] <= EW'($urandom_range(0, NBIN - 1));
          @(negedge clk);
        end
        in_valid <= 1'b0;
        running = 1'b0;
      end
      while (running) begin
        table_write($urandom_range(0, NCH - 1), $urandom_range(0, NBIN - 1), 16'($urandom));
        writes++;
      end
    join
    repeat (10) @(negedge clk);
    if (exp_ch.size() != 0 || busy) begin
      $error("%0d events not timed", exp_ch.size());
      errors++;
    end
    if (deferred == 0) begin
      $error("no table write waited for a read");
      errors++;
    end
    $display("%0d events, %0d table writes, %0d cycles a write waited", checked, writes, deferred);
    if (errors == 0) begin
      $display("WALK PASS");
    end else begin
      $error("WALK FAIL %0d errors", errors);
    end
    $finish;
  end

  // model: an event reads the table as written by every write issued in an earlier cycle
  always @(posedge clk) begin
    int walk;
    int fine;
    logic [31:0] crossing;
    if (rst_n) begin
      if (wr_start) begin
        wr_ch_q   = wr_addr[11:8];
        wr_bin_q  = wr_addr[7:0];
        wr_data_q = wr_data;
      end
      if (accept != (in_valid ? (NCH'(1) << in_ch) : '0)) begin
        $error("accept %b", accept);
        errors++;
      end
      if (in_valid) begin
        walk = int'($signed(table_[in_ch][req_energy[in_ch]]));
        if (walk == -32768) begin
          walk = -32767;
        end
        fine = (int'(in_q13) + 1) >>> 1;
        if (fine > 4095) begin
          fine = 4095;
        end
        crossing = tsc - 32'(req_age[in_ch]);
        exp_time.push_back({crossing, 12'(fine)} - TW'(longint'(walk)));
        exp_ch.push_back(in_ch);
        exp_energy.push_back(req_energy[in_ch]);
      end
      if (wr_pend && !dut.wr_go) begin
        deferred++;
      end
      if (dut.wr_go) begin
        table_[wr_ch_q][wr_bin_q] = wr_data_q;
      end
      if (ins_valid) begin
        if (exp_ch.size() == 0) begin
          $error("event without a read");
          errors++;
        end else begin
          if (ins_time != exp_time[0] || ins_ch != exp_ch[0] || ins_energy != exp_energy[0]) begin
            $error("T %h ch %0d energy %0d, expected T %h ch %0d energy %0d", ins_time, ins_ch, ins_energy, exp_time[0], exp_ch[0], exp_energy[0]);
            errors++;
          end
          void'(exp_time.pop_front());
          void'(exp_ch.pop_front());
          void'(exp_energy.pop_front());
          checked++;
        end
      end
    end
  end

  initial begin
    #2ms;
    $error("watchdog");
    $finish;
  end

endmodule
