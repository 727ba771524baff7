s/RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;/RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN   : SHIFT_DR;/
