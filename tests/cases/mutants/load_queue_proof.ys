# The proof top's server signals, joined to the ring server after flattening
hierarchy -top load_queue_proof
proc
flatten
delete -input w:server_* w:word_queue
connect -nounset -set server_capture u_view.u_ring.u_server.capture
connect -nounset -set server_frozen u_view.u_ring.u_server.frozen
connect -nounset -set server_load_valid u_view.u_ring.u_server.load_valid
connect -nounset -set server_read_valid u_view.u_ring.u_server.read_valid
connect -nounset -set server_queue u_view.u_ring.u_server.load_queue
connect -nounset -set word_queue u_view.u_ring.u_server.request_word[55:46]
opt_clean
write_rtlil model.il
