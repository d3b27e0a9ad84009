# Every time of the view read ten times too long
s/time_unit : "1ps";/time_unit : "10ps";/
