# Starvation rule patch: ports onto base signals of each pipe
# signal: a signal of the base RTL; register: a register's output; net: a database net;
# replace: the base signal whose loads the output takes over; keep: a register whose next state
# stays as in the base. A product reads a&~b, and a@b means a at the loads of gates that make b.
# Of alternatives a|b the first with a net serves, and a choice row gives the patch a parameter
# bit per port bit, 1 where the alternative of the given number serves.
clk                  clock     gpu_clk
rst_n                net       gpu_rst_sync_n
macro_idle           signal    {pipe}.u_warp_queue.macro_idle
head_valid           signal    {pipe}.u_warp_queue.head_valid
close_valid          register  {pipe}.u_bin_table.close_valid
entry_live[*]        signal    {pipe}.u_bin_table.entry_live[*]
# The fill mask's slot 0 is constant once allocated, so synthesis drops it and names slot k
# of entry e entry_fill[e][k-1] in pipe 0, and entry_fill[e/2][7*(e%2)+k-1] in pipe 1.
second_slot[*]       register  u_pipe0.u_bin_table.entry_fill[*][0]  u_pipe0
second_slot[0]       register  u_pipe1.u_bin_table.entry_fill[0][0]  u_pipe1
second_slot[1]       register  u_pipe1.u_bin_table.entry_fill[0][7]  u_pipe1
second_slot[2]       register  u_pipe1.u_bin_table.entry_fill[1][0]  u_pipe1
second_slot[3]       register  u_pipe1.u_bin_table.entry_fill[1][7]  u_pipe1
second_slot[4]       register  u_pipe1.u_bin_table.entry_fill[2][0]  u_pipe1
second_slot[5]       register  u_pipe1.u_bin_table.entry_fill[2][7]  u_pipe1
second_slot[6]       register  u_pipe1.u_bin_table.entry_fill[3][0]  u_pipe1
second_slot[7]       register  u_pipe1.u_bin_table.entry_fill[3][7]  u_pipe1
second_slot[8]       register  u_pipe1.u_bin_table.entry_fill[4][0]  u_pipe1
second_slot[9]       register  u_pipe1.u_bin_table.entry_fill[4][7]  u_pipe1
age_order[*]         signal    {pipe}.u_bin_table.age_order[*]
leaving_any          signal    {pipe}.u_bin_table.leaving_any
oldest_leaving[*]    signal    {pipe}.u_bin_table.oldest_leaving[*]
live_tag[*]          signal    {pipe}.u_bin_table.entry_live[*]&{pipe}.u_bin_table.tag_equal[*]
live_base[*]         signal    {pipe}.u_bin_table.entry_live[*]&~{pipe}.u_bin_table.complete[*]|{pipe}.u_bin_table.entry_live[*]@{pipe}.u_bin_table.after_live[*]|{pipe}.u_bin_table.after_live[*]
allocate[*]          signal    {pipe}.u_bin_table.allocate[*]
early_any            replace   {pipe}.u_bin_table.leaving_any
early_choice[*]      replace   {pipe}.u_bin_table.oldest_leaving[*]
live_tag_open[*]     replace   {pipe}.u_bin_table.entry_live[*]&{pipe}.u_bin_table.tag_equal[*]
live_open[*]         replace   {pipe}.u_bin_table.entry_live[*]&~{pipe}.u_bin_table.complete[*]|{pipe}.u_bin_table.entry_live[*]@{pipe}.u_bin_table.after_live[*]|{pipe}.u_bin_table.after_live[*]
choice               NEXT_FORM  live_open  2
keep                 {pipe}.u_bin_table.pass_pending
keep                 {pipe}.u_bin_table.pass_ack
