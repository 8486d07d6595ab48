--top reset_check_tb
--seed 1
--threads 4
