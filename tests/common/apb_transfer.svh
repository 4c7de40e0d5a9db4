// APB transfer

  localparam int APB_WAIT = 64;

  // Run one transfer, giving up after APB_WAIT cycles of the access phase
  // pready and prdata are sampled on the falling edge of pclk, because the netlist's flops change
  // them on the rising edge and a sample there would race them.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit done);
    int cycles = 0;
    @(negedge pclk);
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1;
    while (!pready && cycles < APB_WAIT) begin
      @(negedge pclk);
      cycles++;
    end
    done = pready;
    read_data = done ? prdata : '0;
    error = done ? pslverr : 1'b1;
    @(negedge pclk);
    psel = 0;
    penable = 0;
    if (!done) fail($sformatf("APB transfer to 0x%03x (write %0d) not answered in %0d pclk cycles", address, write,
                              APB_WAIT));
  endtask
