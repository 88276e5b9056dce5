# written by scripts/interference_range.py, run 020, 1,200 case seeds a level
sources,level_db,sigma,runs,clamped,over_margin,not_measured
2,16.0,349.93,1200,0,0,0
2,16.5,330.36,1200,0,0,0
2,17.0,311.88,1200,0,0,0
2,17.5,294.43,1200,0,0,0
2,18.0,277.96,1200,0,1,0
2,18.5,262.41,1200,0,2,0
2,19.0,247.73,1200,0,1,0
2,19.5,233.88,1200,0,12,0
2,20.0,220.79,1200,0,38,0
2,20.5,208.44,1200,0,58,0
2,21.0,196.78,1200,2,102,0
2,21.5,185.78,1200,13,139,0
2,22.0,175.38,1200,55,245,0
2,22.5,165.57,1200,128,369,0
3,16.0,349.93,1200,0,0,0
3,16.5,330.36,1200,0,0,0
3,17.0,311.88,1200,0,0,0
3,17.5,294.43,1200,0,0,0
3,18.0,277.96,1200,0,7,0
3,18.5,262.41,1200,0,12,0
3,19.0,247.73,1200,0,43,0
3,19.5,233.88,1200,0,89,0
3,20.0,220.79,1200,1,194,0
3,20.5,208.44,1200,8,326,0
3,21.0,196.78,1200,41,538,0
3,21.5,185.78,1200,199,737,0
3,22.0,175.38,1200,470,910,0
3,22.5,165.57,1200,855,1046,0
