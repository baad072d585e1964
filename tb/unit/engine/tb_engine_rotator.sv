// Unit bench: rotation CORDIC against the engine model, item by item.
module tb_engine_rotator;

  localparam int ITEMS_MAX = 8192;
  localparam int LATENCY = 36;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic in_valid = 1'b0;
  logic in_head = 1'b0;
  logic [1:0] in_mode = '0;
  logic signed [19:0] in_ux, in_uy, in_lx, in_ly, in_sx, in_sy;
  logic out_valid;
  logic [15:0] out_ux, out_uy, out_lx, out_ly;

  logic [19:0] table_in [0:ITEMS_MAX-1][0:7];
  logic [15:0] table_out [0:ITEMS_MAX-1][0:3];
  int items = 0;
  int checked = 0;
  int errors = 0;
  int first_in = -1;
  int first_out = -1;
  int cycle = 0;

  always #5 clk = ~clk;

  smc_engine_rotator u_rotator (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (in_valid),
    .in_head     (in_head),
    .in_mode     (in_mode),
    .in_upper_x  (in_ux),
    .in_upper_y  (in_uy),
    .in_lower_x  (in_lx),
    .in_lower_y  (in_ly),
    .in_steer_x  (in_sx),
    .in_steer_y  (in_sy),
    .out_valid   (out_valid),
    .out_upper_x (out_ux),
    .out_upper_y (out_uy),
    .out_lower_x (out_lx),
    .out_lower_y (out_ly)
  );

  initial begin
    int fd;
    int head, mode;
    logic [19:0] a, b, c, d, e, f;
    logic [15:0] g, h, i, j;
    fd = $fopen("tests/cases/engine/rotator.txt", "r");
    if (fd == 0) begin
      $fatal(1, "vector file missing");
    end
    while ($fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h", head, mode, a, b, c, d, e, f, g, h, i, j) == 12) begin
      table_in[items][0] = 20'(head);
      table_in[items][1] = 20'(mode);
      table_in[items][2] = a;
      table_in[items][3] = b;
      table_in[items][4] = c;
      table_in[items][5] = d;
      table_in[items][6] = e;
      table_in[items][7] = f;
      table_out[items][0] = g;
      table_out[items][1] = h;
      table_out[items][2] = i;
      table_out[items][3] = j;
      items++;
    end
    $fclose(fd);

    repeat (3) @(posedge clk);
    rst <= 1'b0;
    for (int n = 0; n < items; n++) begin
      @(posedge clk);
      in_valid <= 1'b1;
      in_head <= table_in[n][0][0];
      in_mode <= table_in[n][1][1:0];
      in_ux <= table_in[n][2];
      in_uy <= table_in[n][3];
      in_lx <= table_in[n][4];
      in_ly <= table_in[n][5];
      in_sx <= table_in[n][6];
      in_sy <= table_in[n][7];
    end
    @(posedge clk);
    in_valid <= 1'b0;
    repeat (LATENCY + 4) @(posedge clk);
    $display("FIGURE rotator_items %0d", checked);
    $display("FIGURE rotator_latency %0d", first_out - first_in);
    $display("FIGURE rotator_mismatches %0d", errors);
    if (errors != 0 || checked != items) begin
      $fatal(1, "FAIL rotator");
    end
    $display("PASS rotator");
    $finish;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (in_valid && first_in < 0) begin
      first_in <= cycle;
    end
    if (out_valid) begin
      if (checked == 0) begin
        first_out <= cycle;
      end
      if ({out_ux, out_uy, out_lx, out_ly} !== {table_out[checked][0], table_out[checked][1],
                                               table_out[checked][2], table_out[checked][3]}) begin
        if (errors < 5) begin
          $display("mismatch item %0d: got %h %h %h %h expected %h %h %h %h", checked,
                   out_ux, out_uy, out_lx, out_ly, table_out[checked][0], table_out[checked][1],
                   table_out[checked][2], table_out[checked][3]);
        end
        errors++;
      end
      checked++;
    end
  end

endmodule
