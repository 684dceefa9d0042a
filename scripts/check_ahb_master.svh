  // AHB-LITE MASTER
  task automatic ahb_transfer(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit error);
    int waited = 0;
    @(posedge clk_fabric);
    #(FABRIC_PERIOD / 4.0);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    forever begin
      @(posedge clk_fabric);
      if (ahb_hreadyout === 1'b1)
        break;
      if (++waited > STEP_TIMEOUT)
        finish_run("AHB-Lite address phase never ends");
    end
    #(FABRIC_PERIOD / 4.0);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'd0;
    forever begin
      @(posedge clk_fabric);
      if (ahb_hreadyout === 1'b1)
        break;
      if (++waited > STEP_TIMEOUT)
        finish_run("AHB-Lite data phase never ends");
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    #(FABRIC_PERIOD / 4.0);
    ahb_hwdata = '0;
  endtask

  task automatic ahb_read(input bit [11:0] address, output bit [31:0] rdata);
    bit error;
    ahb_transfer(1'b0, address, 32'd0, rdata, error);
    if (error)
      problem($sformatf("AHB-Lite read of %03h got ERROR", address));
  endtask

  task automatic ahb_write(input bit [11:0] address, input bit [31:0] wdata);
    bit [31:0] rdata;
    bit error;
    ahb_transfer(1'b1, address, wdata, rdata, error);
    if (error)
      problem($sformatf("AHB-Lite write of %03h got ERROR", address));
  endtask
