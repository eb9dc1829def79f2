module merge_order (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         bist_mode,
  input  logic         allow,
  input  logic         west_valid,
  input  logic         west_at_head,
  input  logic [575:0] west_word,
  input  logic         east_valid,
  input  logic         east_at_head,
  input  logic [575:0] east_word,
  output logic         west_take,
  output logic         east_take,
  output logic [19:0]  heads,
  output logic         decide,
  output logic         release_valid,
  output logic [1:0]   release_port,
  output logic         release_bypass,
  output logic [575:0] read_word,
  output logic [575:0] bypass_word,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_clear,
  output logic [8:0]   bist_fail
);

  logic         east_last;
  logic [575:0] stage_word;
  logic [1:0]   stage_port;
  logic [4:0]   stage_sequence;
  logic [4:0]   head [4];
  logic [31:0]  head_mark [4];
  logic [31:0]  stage_mark;
  logic [3:0]   stage_write;
  logic [4:0]   incoming_sequence;
  logic [31:0]  written_now [4];
  logic [31:0]  written [4];
  logic [3:0]   head_written;
  logic [3:0]   ahead_written;
  logic [3:0]   head_stays_written;
  logic [1:0]   west_port;
  logic [1:0]   east_port;
  logic [4:0]   west_sequence;
  logic [4:0]   east_sequence;
  logic [1:0]   incoming_port;
  logic [3:0]   arriving_head;
  logic [3:0]   advance;
  logic [3:0]   last_grant;
  logic [3:0]   grant;
  logic [3:0]   after_last;
  logic [3:0]   passed [4];
  logic [1:0]   grant_port;
  logic         grant_found;
  logic         read_enable;
  logic [6:0]   read_addr;
  logic         bypass;
  logic         cleared;
  logic [6:0]   cleared_addr;
  logic         write_enable;
  logic [6:0]   write_addr;

  // second round robin, west against east
  assign west_take = west_valid & (~east_valid | east_last);
  assign east_take = east_valid & ~west_take;

  always_ff @(posedge clk) begin
    if (!rst_n)
      east_last <= 1'b0;
    else if (west_valid & east_valid)
      east_last <= east_take;
  end

  // release round robin over the written heads, the port after the last grant first
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      after_last[p] = 1'b0;
      for (int distance = 1; distance <= 4; distance++) begin
        passed[p][distance - 1] = last_grant[(p + 4 - distance) % 4];
        for (int k = 1; k < distance; k++)
          passed[p][distance - 1] = passed[p][distance - 1] & ~head_written[(p + 4 - k) % 4];
        after_last[p] = after_last[p] | passed[p][distance - 1];
      end
      grant[p] = head_written[p] & after_last[p];
    end
  end

  assign grant_found = |head_written;
  assign grant_port = {grant[3] | grant[2], grant[3] | grant[1]};
  assign read_enable = grant_found & allow & ~bist_mode;

  always_comb begin
    read_addr = 7'd0;
    for (int p = 0; p < 4; p++)
      read_addr = read_addr | ({7{grant[p]}} & {2'(p), head[p]});
  end

  // a head that arrives now leaves around the buffer when no written head is waiting
  assign west_port = west_word[519:518];
  assign east_port = east_word[519:518];
  assign west_sequence = west_word[524:520];
  assign east_sequence = east_word[524:520];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      arriving_head[p] = (west_take & west_at_head & (west_port == 2'(p)))
                       | (east_take & east_at_head & (east_port == 2'(p)));
      heads[5*p +: 5] = head[p];
    end
  end

  assign incoming_port = west_take ? west_port : east_port;
  assign incoming_sequence = west_take ? west_sequence : east_sequence;
  assign bypass = ~grant_found & (|arriving_head) & allow & ~bist_mode;
  assign decide = read_enable | bypass;

  always_comb begin
    for (int p = 0; p < 4; p++)
      advance[p] = (read_enable & (grant_port == 2'(p))) | (bypass & arriving_head[p]);
  end

  // written flag of each head, looked up through one-hot head pointers
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      written_now[p] = written[p] | (stage_mark & {32{stage_write[p]}});
      ahead_written[p] = |(written_now[p] & {head_mark[p][30:0], head_mark[p][31]});
      head_stays_written[p] = |(written_now[p] & head_mark[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        head[p] <= 5'd0;
        head_mark[p] <= 32'd1;
      end
      head_written <= 4'd0;
      last_grant <= 4'b1000;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (advance[p]) begin
          head[p] <= head[p] + 5'd1;
          head_mark[p] <= {head_mark[p][30:0], head_mark[p][31]};
          head_written[p] <= ahead_written[p];
        end else begin
          head_written[p] <= head_stays_written[p];
        end
      end
      if (read_enable)
        last_grant <= grant;
    end
  end

  // an entry is marked free one cycle after its read, long before it can be written again
  always_ff @(posedge clk) begin
    if (!rst_n)
      cleared <= 1'b0;
    else
      cleared <= read_enable;
  end

  always_ff @(posedge clk) begin
    cleared_addr <= read_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++)
        written[p] <= 32'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        for (int s = 0; s < 32; s++) begin
          if (stage_write[p] && stage_mark[s])
            written[p][s] <= 1'b1;
          else if (cleared && cleared_addr == {2'(p), 5'(s)})
            written[p][s] <= 1'b0;
        end
      end
    end
  end

  // write stage, skipped for a vector that has left already
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      stage_write <= 4'd0;
    end else begin
      write_enable <= (west_take | east_take) & ~bypass;
      for (int p = 0; p < 4; p++)
        stage_write[p] <= (west_take | east_take) & ~bypass & (incoming_port == 2'(p));
    end
  end

  // the sequence is also kept decoded for the written flags
  always_ff @(posedge clk) begin
    stage_word <= west_take ? west_word : east_word;
    stage_mark <= 32'd1 << incoming_sequence;
  end

  assign stage_port = stage_word[519:518];
  assign stage_sequence = stage_word[524:520];
  assign write_addr = {stage_port, stage_sequence};
  assign bypass_word = stage_word;

  // release stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_port <= 2'd0;
      release_bypass <= 1'b0;
    end else begin
      release_valid <= decide;
      release_port <= bypass ? incoming_port : grant_port;
      release_bypass <= bypass;
    end
  end

  // reorder buffer, entry = port * 32 + sequence. The read enables leave
  // bist_mode out: the collar selects the fabric's enable in memory test,
  // and a second gate ahead of it broke the collar rule.
  mem_1r1w_128x64 u_reorder0 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .re(grant_found & allow),
    .raddr(read_addr),
    .rdata(read_word[63:0]),
    .we(write_enable),
    .waddr(write_addr),
    .wdata(stage_word[63:0]),
    .wmask({64{1'b1}}),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[0])
  );

  mem_1r1w_128x64 u_reorder1 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .re(grant_found & allow),
    .raddr(read_addr),
    .rdata(read_word[127:64]),
    .we(write_enable),
    .waddr(write_addr),
    .wdata(stage_word[127:64]),
    .wmask({64{1'b1}}),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[1])
  );

  mem_1r1w_128x64 u_reorder2 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .re(grant_found & allow),
    .raddr(read_addr),
    .rdata(read_word[191:128]),
    .we(write_enable),
    .waddr(write_addr),
    .wdata(stage_word[191:128]),
    .wmask({64{1'b1}}),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[2])
  );

  mem_1r1w_128x64 u_reorder3 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .re(grant_found & allow),
    .raddr(read_addr),
    .rdata(read_word[255:192]),
    .we(write_enable),
    .waddr(write_addr),
    .wdata(stage_word[255:192]),
    .wmask({64{1'b1}}),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[3])
  );

  mem_1r1w_128x64 u_reorder4 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .re(grant_found & allow),
    .raddr(read_addr),
    .rdata(read_word[319:256]),
    .we(write_enable),
    .waddr(write_addr),
    .wdata(stage_word[319:256]),
    .wmask({64{1'b1}}),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[4])
  );

  mem_1r1w_128x64 u_reorder5 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .re(grant_found & allow),
    .raddr(read_addr),
    .rdata(read_word[383:320]),
    .we(write_enable),
    .waddr(write_addr),
    .wdata(stage_word[383:320]),
    .wmask({64{1'b1}}),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[5])
  );

  mem_1r1w_128x64 u_reorder6 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .re(grant_found & allow),
    .raddr(read_addr),
    .rdata(read_word[447:384]),
    .we(write_enable),
    .waddr(write_addr),
    .wdata(stage_word[447:384]),
    .wmask({64{1'b1}}),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[6])
  );

  mem_1r1w_128x64 u_reorder7 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .re(grant_found & allow),
    .raddr(read_addr),
    .rdata(read_word[511:448]),
    .we(write_enable),
    .waddr(write_addr),
    .wdata(stage_word[511:448]),
    .wmask({64{1'b1}}),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[7])
  );

  mem_1r1w_128x64 u_reorder8 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .re(grant_found & allow),
    .raddr(read_addr),
    .rdata(read_word[575:512]),
    .we(write_enable),
    .waddr(write_addr),
    .wdata(stage_word[575:512]),
    .wmask({64{1'b1}}),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[8])
  );

endmodule
