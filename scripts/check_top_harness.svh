  // PORTS
  logic         clk_core = 1'b0;
  logic         clk_fabric = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fabric_n = 1'b0;

  logic [7:0]   req_valid = '0;
  wire  [7:0]   req_ready;
  logic [79:0]  req_data [8];
  wire  [7:0]   rsp_valid;
  wire  [63:0]  rsp_data [8];
  logic [7:0]   rsp_credit = '0;

  wire          walk_req_valid;
  logic         walk_req_ready = 1'b1;
  wire  [79:0]  walk_req_data;
  logic         walk_fill_valid = 1'b0;
  wire          walk_fill_ready;
  logic [127:0] walk_fill_data = '0;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;

  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [111:0] scan_in = '0;
  wire  [111:0] scan_out;
  logic         bist_start = 1'b0;
  wire          bist_done;
  wire          bist_fail;

  assign ahb_hready = ahb_hreadyout;

  initial for (int c = 0; c < 8; c++) req_data[c] = '0;

  lltlb_top dut (
    .core0_req_valid(req_valid[0]), .core0_req_ready(req_ready[0]), .core0_req_data(req_data[0]),
    .core0_rsp_valid(rsp_valid[0]), .core0_rsp_data(rsp_data[0]), .core0_rsp_credit(rsp_credit[0]),
    .core1_req_valid(req_valid[1]), .core1_req_ready(req_ready[1]), .core1_req_data(req_data[1]),
    .core1_rsp_valid(rsp_valid[1]), .core1_rsp_data(rsp_data[1]), .core1_rsp_credit(rsp_credit[1]),
    .core2_req_valid(req_valid[2]), .core2_req_ready(req_ready[2]), .core2_req_data(req_data[2]),
    .core2_rsp_valid(rsp_valid[2]), .core2_rsp_data(rsp_data[2]), .core2_rsp_credit(rsp_credit[2]),
    .core3_req_valid(req_valid[3]), .core3_req_ready(req_ready[3]), .core3_req_data(req_data[3]),
    .core3_rsp_valid(rsp_valid[3]), .core3_rsp_data(rsp_data[3]), .core3_rsp_credit(rsp_credit[3]),
    .core4_req_valid(req_valid[4]), .core4_req_ready(req_ready[4]), .core4_req_data(req_data[4]),
    .core4_rsp_valid(rsp_valid[4]), .core4_rsp_data(rsp_data[4]), .core4_rsp_credit(rsp_credit[4]),
    .core5_req_valid(req_valid[5]), .core5_req_ready(req_ready[5]), .core5_req_data(req_data[5]),
    .core5_rsp_valid(rsp_valid[5]), .core5_rsp_data(rsp_data[5]), .core5_rsp_credit(rsp_credit[5]),
    .core6_req_valid(req_valid[6]), .core6_req_ready(req_ready[6]), .core6_req_data(req_data[6]),
    .core6_rsp_valid(rsp_valid[6]), .core6_rsp_data(rsp_data[6]), .core6_rsp_credit(rsp_credit[6]),
    .core7_req_valid(req_valid[7]), .core7_req_ready(req_ready[7]), .core7_req_data(req_data[7]),
    .core7_rsp_valid(rsp_valid[7]), .core7_rsp_data(rsp_data[7]), .core7_rsp_credit(rsp_credit[7]),
    .walk_req_valid(walk_req_valid), .walk_req_ready(walk_req_ready), .walk_req_data(walk_req_data),
    .walk_fill_valid(walk_fill_valid), .walk_fill_ready(walk_fill_ready), .walk_fill_data(walk_fill_data),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp), .ahb_hrdata(ahb_hrdata),
    .clk_core(clk_core), .clk_fabric(clk_fabric), .rst_core_n(rst_core_n), .rst_fabric_n(rst_fabric_n),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .bist_start(bist_start), .bist_done(bist_done), .bist_fail(bist_fail)
  );
