# Retimed registers of releases 1.1 and 1.2, whose RTL shares these arrays
[[retimed]]
registers = ["u_extract.g_engine*.bank_first*", "u_extract.g_engine*.bank_good*", "u_extract.g_engine*.bank_limit*",
             "u_extract.g_engine*.bank_multiple*", "u_extract.g_engine*.queue_count*", "u_extract.g_engine*.queue_read*",
             "u_extract.g_engine*.queue_write*", "u_header.entry_broken*", "u_header.entry_overrun*",
             "u_header.entry_waiting*", "u_header.segment_drop*", "u_header.segment_page_end*"]
reason = "the RTL reader takes these unpacked arrays as memories and names each bit by word, where synthesis keeps the arrays' indices, so the check pairs them by structure alone; that failed for 651 of them on release 1.1's layout of run dense-11 after placement repair, whose netlist the equivalence checker proves equal to the RTL, and the check passed on the same layout with this entry (run rtl-8)"
