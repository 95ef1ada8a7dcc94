rtl-mutants-1
=============

``signoff run signoff/ddu_top.toml --only mutants,coverage``: coverage passed (lines and branches above 90%), mutants caught 25 of 30 against a bar of 26. The survivors showed checks that the bench lacked: PREADY and PSLVERR while ``presetn`` is low before the synchronizer has acted, the APB slave running on ``clk`` in scan test, the exact round-robin victim, and traffic after BIST (a bank without its clear after BIST leaves stale meta words). The interface chapter was made exact on the victim rule and on scan test mode, and the bench gained those four checks.
