top-place-2
===========

With that fix WNS was -49.4 ps, on ``u_patch_queue.pat_data_q``, whose enable carries the release compare against the bank's response count.
