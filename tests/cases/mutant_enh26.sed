/^        buf1_valid <= motion;$/{n;s/^      end$/&\n      cur_col <= seek_col;/}
