// Unit testbench of the trajectory interpolator.
module tb_prp_traj;

  logic clk = 1'b0;
  always #0.5 clk = !clk;

  logic         rst_n;
  logic         veh_valid;
  logic [127:0] veh_data;
  logic         veh_accept_ready;
  logic         run;
  logic         flush;
  logic         pos_req;
  logic [63:0]  pos_epoch;
  logic [1:0]   pos_elem;
  logic         pos_cancel;
  logic         pos_commit;
  logic         pos_pending;
  logic         pos_valid;
  logic [39:0]  pos_x;
  logic [39:0]  pos_y;
  logic [39:0]  pos_z;
  logic         veh_empty;
  logic         veh_full;
  logic         busy;
  logic         bist_fail;

  prp_traj dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .veh_valid       (veh_valid),
    .veh_data        (veh_data),
    .veh_accept_ready(veh_accept_ready),
    .run             (run),
    .flush           (flush),
    .pos_req         (pos_req),
    .pos_epoch       (pos_epoch),
    .pos_elem        (pos_elem),
    .pos_cancel      (pos_cancel),
    .pos_commit      (pos_commit),
    .pos_pending     (pos_pending),
    .pos_valid       (pos_valid),
    .pos_x           (pos_x),
    .pos_y           (pos_y),
    .pos_z           (pos_z),
    .veh_empty       (veh_empty),
    .veh_full        (veh_full),
    .busy            (busy),
    .bist_active     (1'b0),
    .bist_ce         (1'b0),
    .bist_we         (1'b0),
    .bist_addr       (8'd0),
    .bist_background (1'b0),
    .bist_check      (1'b0),
    .bist_fail       (bist_fail)
  );

  // REFERENCE MODEL
  // Samples taken since the last commit go back to the front of the buffer
  // on a cancel, and the current samples return to their committed copy.
  logic [255:0] sent [$];
  logic [255:0] taken [$];
  logic [255:0] current [4];
  logic [255:0] committed [4];
  int           errors;
  int           checked;

  function automatic void model_commit();
    taken.delete();
    for (int elem = 0; elem < 4; elem++)
      committed[elem] = current[elem];
  endfunction

  function automatic void model_cancel();
    while (taken.size() != 0)
      sent.push_front(taken.pop_back());
    for (int elem = 0; elem < 4; elem++)
      current[elem] = committed[elem];
  endfunction

  function automatic logic [39:0] axis_position(logic [255:0] word, int axis, logic [63:0] epoch);
    logic [63:0]        delta;
    logic signed [27:0] delta_q;
    logic signed [23:0] velocity;
    logic signed [51:0] product;
    logic [39:0]        position;
    delta    = epoch - {word[55:0], 8'd0};
    delta_q  = delta[43:16];
    velocity = word[184 + 24*axis +: 24];
    position = word[64 + 40*axis +: 40];
    product  = velocity * delta_q;
    return position + 40'(product >>> 20);
  endfunction

  function automatic logic [255:0] random_sample(logic [55:0] time_s);
    logic [255:0] word;
    for (int index = 0; index < 8; index++)
      word[32*index +: 32] = $urandom;
    word[55:0] = time_s;
    return word;
  endfunction

  // STREAM DRIVER
  task automatic send_sample(logic [255:0] word);
    for (int beat = 0; beat < 2; beat++) begin
      while ($urandom_range(3) == 0) begin
        veh_valid = 1'b0;
        @(negedge clk);
      end
      veh_valid = 1'b1;
      veh_data  = word[128*beat +: 128];
      while (!veh_accept_ready)
        @(negedge clk);
      @(negedge clk);
    end
    veh_valid = 1'b0;
  endtask

  task automatic pulse(ref logic signal);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  task automatic request(logic [63:0] epoch, logic [1:0] elem, bit commit = 1'b1);
    logic [39:0] expected [3];
    int          cycles;
    pos_req   = 1'b1;
    pos_epoch = epoch;
    pos_elem  = elem;
    @(negedge clk);
    pos_req = 1'b0;
    while (sent.size() == 0 || {sent[sent.size()-1][55:0], 8'd0} <= epoch)
      @(negedge clk);
    while (sent.size() != 0 && {sent[0][55:0], 8'd0} <= epoch) begin
      current[sent[0][57:56]] = sent[0];
      taken.push_back(sent.pop_front());
    end
    for (int axis = 0; axis < 3; axis++)
      expected[axis] = axis_position(current[elem], axis, epoch);
    cycles = 0;
    while (!pos_valid && cycles < 2000) begin
      @(negedge clk);
      cycles++;
    end
    if (!pos_valid) begin
      $display("ERROR request at %h timed out", epoch);
      errors++;
    end
    if ({pos_z, pos_y, pos_x} != {expected[2], expected[1], expected[0]}) begin
      $display("ERROR position at epoch %h element %0d: got %h %h %h, expected %h %h %h",
               epoch, elem, pos_x, pos_y, pos_z, expected[0], expected[1], expected[2]);
      errors++;
    end
    checked++;
    if (commit) begin
      pulse(pos_commit);
      model_commit();
    end
  endtask

  // A request for a later epoch is cancelled, either while it still takes
  // samples or after its position, and the pass asks again for an earlier
  // epoch, as after a write that shortens the interval.
  task automatic cancelled_request(logic [63:0] late_epoch, logic [63:0] epoch, logic [1:0] elem, bit early);
    pos_req   = 1'b1;
    pos_epoch = late_epoch;
    pos_elem  = elem;
    @(negedge clk);
    pos_req = 1'b0;
    if (early) begin
      repeat ($urandom_range(1, 12)) @(negedge clk);
    end else begin
      while (!pos_valid)
        @(negedge clk);
    end
    pulse(pos_cancel);
    while (pos_pending)
      @(negedge clk);
    request(epoch, elem);
  endtask

  // TEST SEQUENCE
  logic [55:0] sample_time;

  initial begin
    errors    = 0;
    checked   = 0;
    rst_n     = 1'b0;
    run       = 1'b0;
    flush     = 1'b0;
    veh_valid = 1'b0;
    veh_data  = '0;
    pos_req    = 1'b0;
    pos_cancel = 1'b0;
    pos_commit = 1'b0;
    pos_epoch  = '0;
    pos_elem   = '0;
    for (int elem = 0; elem < 4; elem++) begin
      current[elem]   = '0;
      committed[elem] = '0;
    end
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    run   = 1'b1;
    @(negedge clk);

    // Interleaved samples and requests
    sample_time = 56'h100_0000;
    fork
      begin
        for (int index = 0; index < 100; index++) begin
          logic [255:0] word;
          sample_time += 56'($urandom_range(1, 40000));
          word = random_sample(sample_time);
          word[57:56] = 2'($urandom_range(3));
          sent.push_back(word);
          send_sample(word);
        end
      end
      begin
        logic [63:0] epoch;
        epoch = 64'h1_0000_0000;
        repeat (40) begin
          epoch += 64'($urandom_range(1, 15000000));
          request(epoch, 2'($urandom_range(3)));
        end
      end
    join

    // Cancelled requests, each followed by one for an earlier epoch
    request({sent[sent.size()-1][55:0], 8'd0} - 64'd1, 2'd3);
    for (int index = 0; index < 24; index++) begin
      logic [255:0] word;
      sample_time += 56'($urandom_range(1, 4000));
      word = random_sample(sample_time);
      word[57:56] = 2'($urandom_range(3));
      sent.push_back(word);
      send_sample(word);
    end
    for (int index = 0; index < 6; index++) begin
      logic [63:0] epoch;
      logic [63:0] late_epoch;
      epoch      = {sent[0][55:0], 8'd0} + 64'($urandom_range(0, 255));
      late_epoch = {sent[$urandom_range(1, sent.size() - 1)][55:0], 8'd0} - 64'd1;
      cancelled_request(late_epoch, epoch, 2'($urandom_range(3)), 1'(index % 2));
    end

    // Full buffer
    request({sent[sent.size()-1][55:0], 8'd0} - 64'd1, 2'd0);
    for (int index = 0; index < 63; index++) begin
      sample_time += 56'd1000;
      sent.push_back(random_sample(sample_time));
      send_sample(sent[sent.size()-1]);
    end
    repeat (3) @(negedge clk);
    if (!veh_full || veh_accept_ready) begin
      $display("ERROR buffer of 64 samples not full (full %b ready %b)", veh_full, veh_accept_ready);
      errors++;
    end

    // Flush drops the buffer and the current samples
    run   = 1'b0;
    flush = 1'b1;
    @(negedge clk);
    repeat (2) @(negedge clk);
    if (!veh_empty || !veh_accept_ready) begin
      $display("ERROR flush left empty %b ready %b", veh_empty, veh_accept_ready);
      errors++;
    end
    send_sample(random_sample(56'h1234));
    flush = 1'b0;

    // and a low beat taken before it
    veh_valid = 1'b1;
    veh_data  = '1;
    while (!veh_accept_ready)
      @(negedge clk);
    @(negedge clk);
    veh_valid = 1'b0;
    flush     = 1'b1;
    repeat (3) @(negedge clk);
    flush = 1'b0;
    run   = 1'b1;
    sent.delete();
    taken.delete();
    for (int elem = 0; elem < 4; elem++) begin
      current[elem]   = '0;
      committed[elem] = '0;
    end
    sample_time = 56'h200;
    for (int index = 0; index < 4; index++) begin
      logic [255:0] word;
      sample_time += 56'd5000;
      word = random_sample(sample_time);
      word[57:56] = 2'd1;
      sent.push_back(word);
      send_sample(word);
    end
    request({56'h200, 8'd0} + 64'd77, 2'd2);
    if ({pos_z, pos_y, pos_x} != '0) begin
      $display("ERROR element without sample after flush reads %h", {pos_z, pos_y, pos_x});
      errors++;
    end
    request({56'h200 + 56'd10000, 8'd0}, 2'd1);
    request({56'h200 + 56'd12000, 8'd0}, 2'd1);

    if (errors == 0 && checked > 40)
      $display("PASS tb_prp_traj: %0d positions", checked);
    else
      $display("FAIL tb_prp_traj: %0d errors in %0d positions", errors, checked);
    $finish;
  end

endmodule
