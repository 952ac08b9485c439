# Bad input of make rtl-checks-test: the core reset clears the held read data
/^        if (perform & ~lane_access)$/{
i\        if (rst)\
            rdata_hold <= 32'b0;
s/^        if/        else if/
}
