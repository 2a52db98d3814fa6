module ray_bank (
  input  logic         clk,
  input  logic         read,
  input  logic [5:0]   read_warp,
  input  logic         select_held,
  input  logic         select_compact,
  input  logic [2:0]   select_return,
  input  logic         return_keep,
  input  logic         select_launch,
  input  logic         launch_keep,
  input  logic [5:0]   held_warp,
  input  logic [255:0] held_data,
  input  logic [5:0]   compact_warp,
  input  logic [255:0] compact_data,
  input  logic [17:0]  return_warp,
  input  logic [767:0] return_data,
  input  logic [5:0]   launch_warp,
  input  logic [255:0] launch_data,
  output logic [255:0] read_data
);

  logic         write;
  logic [5:0]   address;
  logic [255:0] write_data;

  // The read outranks every write and is known late, so it gates only the
  // enable and the address, and the 256-bit select ignores it.
  assign write = !read
               & (select_held | select_compact | select_return[0] | select_return[1]
                  | (select_return[2] & return_keep) | (select_launch & launch_keep));

  assign address = read ? read_warp : (({6{select_held}} & held_warp)
                                     | ({6{select_compact}} & compact_warp)
                                     | ({6{select_return[0]}} & return_warp[5:0])
                                     | ({6{select_return[1]}} & return_warp[11:6])
                                     | ({6{select_return[2]}} & return_warp[17:12])
                                     | ({6{select_launch}} & launch_warp));

  // write-data select
  assign write_data = ({256{select_held}} & held_data)
                    | ({256{select_compact}} & compact_data)
                    | ({256{select_return[0]}} & return_data[255:0])
                    | ({256{select_return[1]}} & return_data[511:256])
                    | ({256{select_return[2]}} & return_data[767:512])
                    | ({256{select_launch}} & launch_data);

  sram_64x256 u_sram (
    .clk   (clk),
    .ce    (read | write),
    .we    (write),
    .addr  (address),
    .wdata (write_data),
    .rdata (read_data)
  );

endmodule
