s/^            mark_abort\[index\] = abort;$/&\n            if (ENH \&\& i == 0) ends_left[2] = 1'b1;/
