STATUS across run starts
========================

Excerpts of the two targets' output on commit 6c71f4e. The RTL is that of fd09424 (release 2.4).

::

  make run-start-status, in the landing checks (.ci/run on a clean clone of 6c71f4e, build/ci/tests.log):
  seed 1, 12 domains: PASS (3 run starts, STATUS.instant 0 before and after each entry into instant 0)
  seed 2, 12 domains: PASS (3 run starts, STATUS.instant 0 before and after each entry into instant 0)
  seed 3, 12 domains: PASS (3 run starts, STATUS.instant 0 before and after each entry into instant 0)
  seed 4, 12 domains: PASS (3 run starts, STATUS.instant 0 before and after each entry into instant 0)
  seed 5, 12 domains: PASS (3 run starts, STATUS.instant 0 before and after each entry into instant 0)
  seed 6, 12 domains: PASS (3 run starts, STATUS.instant 0 before and after each entry into instant 0)
  seed 7, 12 domains: PASS (3 run starts, STATUS.instant 0 before and after each entry into instant 0)
  seed 8, 12 domains: PASS (3 run starts, STATUS.instant 0 before and after each entry into instant 0)
  seed 1, 16 domains: PASS (3 run starts, STATUS.instant 0 before and after each entry into instant 0)
  seed 2, 16 domains: PASS (3 run starts, STATUS.instant 0 before and after each entry into instant 0)
  seed 3, 16 domains: PASS (3 run starts, STATUS.instant 0 before and after each entry into instant 0)
  seed 4, 16 domains: PASS (3 run starts, STATUS.instant 0 before and after each entry into instant 0)
  seed 5, 16 domains: PASS (3 run starts, STATUS.instant 0 before and after each entry into instant 0)
  seed 6, 16 domains: PASS (3 run starts, STATUS.instant 0 before and after each entry into instant 0)
  seed 7, 16 domains: PASS (3 run starts, STATUS.instant 0 before and after each entry into instant 0)
  seed 8, 16 domains: PASS (3 run starts, STATUS.instant 0 before and after each entry into instant 0)
  
  make run-start-status-mutant, on the working tree committed as 6c71f4e (build/tests/status_mutant):
  seed 1, 12 domains: FAIL (1 of 3 run starts pass, 3 expected)
    RUNSTATUS run started again after a stop at instant 9: STATUS.instant 11, 11 and 11 before instant 0, 0 in it, FAIL
    RUNSTATUS run started after a core reset at instant 12: STATUS.instant 14, 14 and 14 before instant 0, 0 in it, FAIL
  seed 2, 12 domains: FAIL (1 of 3 run starts pass, 3 expected)
    RUNSTATUS run started again after a stop at instant 12: STATUS.instant 14, 14 and 14 before instant 0, 0 in it, FAIL
    RUNSTATUS run started after a core reset at instant 11: STATUS.instant 13, 13 and 13 before instant 0, 0 in it, FAIL
  seed 3, 12 domains: FAIL (1 of 3 run starts pass, 3 expected)
    RUNSTATUS run started again after a stop at instant 11: STATUS.instant 13, 13 and 13 before instant 0, 0 in it, FAIL
    RUNSTATUS run started after a core reset at instant 10: STATUS.instant 12, 12 and 12 before instant 0, 0 in it, FAIL
  seed 4, 12 domains: FAIL (1 of 3 run starts pass, 3 expected)
    RUNSTATUS run started again after a stop at instant 8: STATUS.instant 10, 10 and 10 before instant 0, 0 in it, FAIL
    RUNSTATUS run started after a core reset at instant 9: STATUS.instant 11, 11 and 11 before instant 0, 0 in it, FAIL
  seed 5, 12 domains: FAIL (1 of 3 run starts pass, 3 expected)
    RUNSTATUS run started again after a stop at instant 11: STATUS.instant 13, 13 and 13 before instant 0, 0 in it, FAIL
    RUNSTATUS run started after a core reset at instant 12: STATUS.instant 14, 14 and 14 before instant 0, 0 in it, FAIL
  seed 6, 12 domains: FAIL (1 of 3 run starts pass, 3 expected)
    RUNSTATUS run started again after a stop at instant 11: STATUS.instant 13, 13 and 13 before instant 0, 0 in it, FAIL
    RUNSTATUS run started after a core reset at instant 10: STATUS.instant 12, 12 and 12 before instant 0, 0 in it, FAIL
  seed 7, 12 domains: FAIL (1 of 3 run starts pass, 3 expected)
    RUNSTATUS run started again after a stop at instant 9: STATUS.instant 11, 11 and 11 before instant 0, 0 in it, FAIL
    RUNSTATUS run started after a core reset at instant 9: STATUS.instant 11, 11 and 11 before instant 0, 0 in it, FAIL
  seed 8, 12 domains: FAIL (1 of 3 run starts pass, 3 expected)
    RUNSTATUS run started again after a stop at instant 9: STATUS.instant 11, 11 and 11 before instant 0, 0 in it, FAIL
    RUNSTATUS run started after a core reset at instant 11: STATUS.instant 13, 13 and 13 before instant 0, 0 in it, FAIL
  run-start-status-mutant: the test fails on the mutant after a stop and after a core reset in every seed, as it must
