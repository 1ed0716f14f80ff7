s/^ sg13g2_buf_4 drive_up_valid / sg13g2_buf_2 drive_up_valid /
