m19: ``make signoff-all`` with three sign-offs side by side
===========================================================

Run m19 was ``make signoff-all`` on a clean checkout of 88df085, started at the beginning of a
session (00:11) at eight threads, beside the 1 GHz grade's first layout run in the working
build. That commit built every release first and then ran the five sign-offs three at a time
(``xargs -P 3``), each at ``-j 8``, before the own checks.

The build part ended in about 25 minutes. The five layouts equal their committed checksums:

======= ============ =================
release DEF          checksum file
======= ============ =================
1.0     ``beb0a331`` release-1.0.sha256
1.1     ``f570c43b`` release-1.1.sha256
1.2     ``152d6a3e`` release-1.2.sha256
1.3     ``4b02a5d5`` release-1.3.sha256
1.4     ``28fcaa39`` release-1.4.sha256
======= ============ =================

The sign-offs of releases 1.0, 1.1 and 1.2 started together. Each held about 6 GB in its own
process and up to eight timing and power sessions of 1.4 GB each, up to 18 GB in all, and the
layout run beside them held a few more. About half an hour in, the kernel ran out of memory
and killed the sign-offs of releases 1.1 and 1.2 (exit 137), the first after its design group
and the second within its frozen group:

.. code-block:: text

   /bin/bash: line 3: 19205 Killed                  signoff run signoff/txs_refill.toml -j 8 > $log 2>&1
   sign-off of signoff/txs_refill.toml: exit 137, PASS  design       14 of 14 items passed, 129 s
   /bin/bash: line 3: 19204 Killed                  signoff run signoff/txs_flush.toml -j 8 > $log 2>&1

The run could no longer pass, so it was stopped (00:44) with the sign-offs of releases 1.0 and
1.3 under way, and their timing sessions killed by process id. No own check ran.

``make signoff-all`` now runs two sign-offs side by side (``SIGNOFF_SIDE_BY_SIDE``). It has
still not run to its end over every release; it is to be started at the beginning of a session
with nothing else on the machine.
